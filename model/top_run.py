"""Top-level model: NCO bank, tracking loop and result frames"""

from arith import (
    BINS, FRAME_LOAD, GROUP_BINS, LANE_ELECTRODES, LANES, LOOP_LOAD, MASK32, PARTS, PORT_REGISTER,
    TRK_LATENCY, cordic_angle, frequency_error, loop_filter, magnitude,
)
from partition import REPORT_EARLIEST, REPORT_LATEST, WINDOW_TAG_SHIFT, Oscillators, Partition

RESET_SYNC = 2
WINDOW_WORDS = 32

# A packet's effect reaches the clk_smp registers this many cycles after the
# action; cases keep every boundary that it could meet well clear of it.
LINK_DELAY = 24

# A TAP start reaches the BIST control within this many cycles of the action,
# which covers the testbench's instruction and data scans.
TAP_DELAY = 400

# After the start is taken, the partitions' runs end in 911 cycles and the
# result buffer's run in 7,180: March C+ makes 14 accesses an address, on 64
# addresses in a partition and on 256 for each port of the result buffer, and
# the switch in and out takes the rest.
PART_BIST_CYCLES = 911
TOP_BIST_CYCLES = 7180

# A tracked vector that reaches the top's port register this close to the
# edge of the top's BIST end could be cut or kept, so cases keep clear of it.
BIST_END_GUARD = TRK_LATENCY + PORT_REGISTER

# A counter read is only predicted this far from the counter's increments.
READ_GUARD = 16

# Frames are listed only when the link has this long to send them.
FRAME_MARGIN = 1200

# A frame completes between these bounds around its estimate, and takes a
# little longer to send than its words alone.
FRAME_EARLY = REPORT_LATEST - REPORT_EARLIEST
FRAME_LATE = 40
FRAME_SEND_SLACK = 40

REGISTER_RESET = {
    0x004: 0x0000_0001,
    0x008: 0x0000_2100,
    0x00C: 0x0000_1000,
}
CHIP_ID = 0x5052_5801


class BinState:
    def __init__(self):
        self.integrator = 0
        self.word = 0
        self.pending_freq = None
        self.pending_phase = None
        self.phase_written = 0
        self.stale = set()


class TopRun:
    """Applies a top case's actions and lane inputs to the model"""

    def __init__(self, lanes, actions, cycles):
        self.lanes = lanes
        self.actions = sorted(actions, key=lambda action: action[0])
        self.cycles = cycles
        self.lo = Oscillators()
        self.parts = [Partition(p, self.lo) for p in range(PARTS)]
        self.epoch = 0
        self.frames = []
        self.lasts = []
        self.reads = []
        self.unknown_opcodes = 0
        self.ready_schedule = [(0, 1)] + [(a[0], a[2]) for a in self.actions if a[1] == "tx_ready"]
        self.dropped = []
        self.link_resets = 0
        self.bist_discards = 0
        self.discards_known = True
        self.last_event = None
        self.event_edges = []
        self.latest_window = None
        self.bist_guard = None
        self.reset_registers()
        self.stamp0 = 0
        self.new_epoch()

    # state

    def reset_registers(self):
        self.registers = dict(REGISTER_RESET)
        self.bist_done = False
        self.bins = [BinState() for _ in range(BINS)]
        self.frame_windows = 1

    def new_epoch(self, keep_loop=False):
        self.part_epochs = [part.epoch for part in self.parts]
        self.seen = [0] * PARTS
        if not keep_loop:
            self.previous_window = None
            self.previous = None
        self.arrivals = {}
        self.window_events = {}
        self.records = {}
        self.frame_count = 0
        self.frame_windows = ((self.registers[0x004] >> 4) & 3) + 1
        self.frame_members = []
        self.frame_sequence = 0
        self.bist_end = None
        self.part_bist_end = None
        self.cut_windows = {}
        for state in self.bins:
            state.stale = set()

    # run

    def run(self):
        pending = list(self.actions)
        effects = []
        release = None
        part_release = RESET_SYNC
        for edge in range(self.cycles):
            if release is not None and edge == release:
                self.stamp0 = edge
                part_release = edge + RESET_SYNC
                release = None
            if part_release is not None and edge == part_release:
                for part in self.parts:
                    part.reset_release(edge)
                self.new_epoch()
                self.latest_window = None
                part_release = None
            if self.part_bist_end is not None:
                self.part_bist_step(edge)
            if self.bist_end is not None and edge == self.bist_end[1]:
                self.end_bist()

            while pending and pending[0][0] == edge:
                action = pending.pop(0)
                kind = action[1]
                if kind == "reset":
                    if action[2] != "tap":
                        self.link_resets += 1
                    if action[2] == "smp":
                        self.smp_reset(edge)
                        release = edge + action[3]
                        effects = []
                elif kind == "tap_bist":
                    self.start_bist(edge, TAP_DELAY)
                elif kind == "bist_packet":
                    self.start_bist(edge, LINK_DELAY)
                elif kind in ("write", "read", "baseline", "raw"):
                    effects.append((edge + LINK_DELAY, action))
                elif kind == "tx_ready":
                    pass
                else:
                    raise ValueError("unknown action %s" % kind)

            while effects and effects[0][0] == edge:
                self.apply(edge, effects.pop(0)[1])

            if edge in self.window_events:
                self.window_event(edge, self.window_events.pop(edge))

            self.lo.step(edge)
            for p, part in enumerate(self.parts):
                part.step(edge, self.lanes.inputs(edge)[p * LANES:(p + 1) * LANES])
                self.collect(p)
        for part in self.parts:
            part.settle()
        self.close_frames()
        return self

    def smp_reset(self, edge):
        for part in self.parts:
            part.cut(edge, lenient=True)
            part.reset_assert(edge)
        self.lo.reset()
        self.reset_registers()
        self.epoch += 1
        self.window_events = {}
        self.cut_windows = {}
        self.bist_end = None
        self.part_bist_end = None
        self.bist_guard = None

    # The start is taken within delay cycles of the action, so each end is
    # known as a span of edges.
    def start_bist(self, edge, delay):
        if self.bist_end is not None or any(part.in_reset for part in self.parts):
            return
        for part in self.parts:
            part.bist_start(edge, lenient=True)
        self.count_start_discards(edge)
        self.epoch += 1
        self.window_events = {}
        self.arrivals = {}
        self.cut_windows = {}
        self.records = {}
        self.frame_members = []
        self.part_bist_end = (edge + PART_BIST_CYCLES, edge + delay + PART_BIST_CYCLES)
        self.latest_window = None
        self.bist_end = (edge + TOP_BIST_CYCLES, edge + delay + TOP_BIST_CYCLES)
        self.bist_done = False

        # The guard outlives bist_end, which the end clears. A vector is
        # collected TRK_LATENCY edges before its cycle, so the vectors of the
        # last guard edges are only seen after the run has ended.
        first, last = self.bist_end
        self.bist_guard = (first - BIST_END_GUARD, last + BIST_END_GUARD)

    # The start discards every buffered frame. Its count is known only when
    # no frame can still be in the buffer: F = 1, the MCU has taken every
    # word, and the last window event is long enough ago for its frame to
    # have been sent.
    def count_start_discards(self, edge):
        send = int((BINS * WINDOW_WORDS * self.frame_windows + 2) * 153.6 / 96.0) + FRAME_SEND_SLACK
        stalled = any(level == 0 and when < edge for when, level in self.ready_schedule)
        recent = self.last_event is not None and edge - self.last_event < REPORT_LATEST + send
        if self.frame_windows != 1 or stalled or recent:
            self.discards_known = False

    def part_bist_step(self, edge):
        first, last = self.part_bist_end
        if first <= edge <= last and any(valid for valid, _, _ in self.lanes.inputs(edge)):
            raise ValueError("a lane sample at cycle %d meets the partitions' BIST end" % edge)
        if edge == last:
            for part in self.parts:
                part.bist_end(edge)
            self.part_bist_end = None
            self.latest_window = None

    # The top's BIST end drops a window that is only partly in, and the
    # vectors of it that the other partitions send in the next
    # LANE_ELECTRODES - 1 cycles. The loop keeps its record of the last window.
    def end_bist(self):
        first = self.bist_end[0]
        cut = {}
        for window, arrivals in self.arrivals.items():
            missing = [p for p in range(PARTS) if p not in arrivals]
            cut[window] = (missing, first + LANE_ELECTRODES - 1)
            self.count_window(self.bist_end[1], window)
        self.new_epoch(keep_loop=True)
        self.cut_windows = cut
        self.bist_done = True

    # MCU packets

    def apply(self, edge, action):
        kind = action[1]
        if kind == "write":
            self.write_register(edge, action[2], action[3], action[0])
        elif kind == "read":
            self.reads.append((action, self.read_register(action[2], action[0], edge)))
        elif kind == "baseline":
            part = self.parts[action[2]]
            for k, word in enumerate(action[4]):
                part.cfg_write(edge, 0x40 + k, word)
            part.cfg_write(edge, 0x44, action[3])
        elif kind == "raw":
            self.unknown_opcodes += 1

    def write_register(self, edge, address, data, sent):
        if address == 0x004:
            code = data & 7
            if not 1 <= code <= 4:
                return
            self.registers[address] = data & 0x37
            tag = self.window_tag(sent, edge)
            for part in self.parts:
                part.cfg_write(edge, 0x00, code | tag << WINDOW_TAG_SHIFT)
        elif address in (0x008, 0x00C):
            self.registers[address] = data & (0xFFFF if address == 0x008 else 0xFFFFFF)
        elif 0x010 <= address < 0x020:
            self.bins[(address - 0x010) // 4].pending_freq = data & MASK32
        elif 0x020 <= address < 0x030:
            state = self.bins[(address - 0x020) // 4]
            state.pending_phase = data & MASK32
            state.phase_written = data & MASK32

    def read_register(self, address, sent, edge):
        if address == 0x000:
            return CHIP_ID
        if address in self.registers:
            return self.registers[address]
        if 0x010 <= address < 0x020:
            return self.bins[(address - 0x010) // 4].word
        if 0x020 <= address < 0x030:
            return self.bins[(address - 0x020) // 4].phase_written
        if address == 0x030:
            busy = self.bist_end is not None
            return int(busy) | int(self.bist_done and not busy) * 0x6 | 0x8
        if address == 0x034:
            return 0
        if 0x040 <= address < 0x050 and address % 4 == 0:
            return self.drop_register((address - 0x040) // 4, sent, edge)
        if address == 0x054:
            # The fields of resets are not modelled.
            if self.link_resets:
                raise ValueError("LINK_DROP read at cycle %d after a reset" % sent)
            if not self.discards_known:
                raise ValueError("LINK_DROP read at cycle %d after a BIST start that may meet a buffered frame"
                                 % sent)
            return (self.unknown_opcodes & 0xFF) << 24 | min(self.bist_discards, 0xFF) << 16
        if address in (0x058, 0x05C):
            raise ValueError("the model gives no value for register %03x" % address)
        return 0

    def drop_register(self, p, sent, edge):
        part = self.parts[p]
        if part.counter_changes(sent - READ_GUARD, edge + READ_GUARD):
            raise ValueError("DROP[%d] read at cycle %d meets an increment" % (p, sent))
        words = part.counters_at(edge) or [0] * LANES
        value = 0
        for k, word in enumerate(words):
            value |= (word & 0xFFFF) << (16 * k)
        return value

    # windows

    # The top counts window events, and windows that a BIST end drops, from
    # the partitions' restart. A WINDOW write names the window two after the
    # latest one, or window 1 before the first.
    def count_window(self, edge, window):
        self.event_edges.append(edge)
        if self.latest_window is None or window > self.latest_window:
            self.latest_window = window

    def window_tag(self, sent, edge):
        scheduled = [when for when in self.window_events if when <= edge + 1]
        if any(sent <= when <= edge + 1 for when in self.event_edges + scheduled):
            raise ValueError("a WINDOW write sent at cycle %d meets a window event" % sent)
        if self.latest_window is None:
            return 1
        return (self.latest_window + 2) % 4

    def collect(self, p):
        part = self.parts[p]
        while self.seen[p] < len(part.trk_events):
            event = part.trk_events[self.seen[p]]
            self.seen[p] += 1
            if event["epoch"] != part.epoch:
                continue
            window = event["window"]
            if self.bist_guard is not None:
                low, high = self.bist_guard
                if low <= event["cycle"] <= high:
                    raise ValueError("partition %d sends window %d at cycle %d, at the top's BIST end"
                                     % (p, window, event["cycle"]))
            if window in self.cut_windows:
                missing, deadline = self.cut_windows[window]
                if p in missing and event["cycle"] > deadline:
                    raise ValueError("partition %d sends window %d at cycle %d, too late to be dropped after "
                                     "the BIST end" % (p, window, event["cycle"]))
                continue
            arrivals = self.arrivals.setdefault(window, {})
            arrivals[p] = event
            if len(arrivals) == PARTS:
                edge = max(e["cycle"] for e in arrivals.values()) + PORT_REGISTER
                self.window_events[edge] = window

    def window_event(self, edge, window):
        self.count_window(edge, window)
        events = self.arrivals.pop(window)
        code = events[0]["code"]
        restart = any(events[p]["restart"] or events[p]["code"] != code for p in range(PARTS))
        last = max(events[p]["last"] for p in range(PARTS))
        self.lasts.append((self.epoch, window, last))
        control = self.registers[0x008]
        threshold = self.registers[0x00C]
        kp = (control >> 8) & 0xF
        ki = (control >> 12) & 0xF

        # frame start applies the pending oscillator writes
        self.frame_members.append(window)
        self.frame_count += 1
        frame_start = self.frame_count == self.frame_windows
        self.last_event = edge
        if frame_start:
            # frames that start while the top's BIST runs are discarded and counted
            if self.bist_end is None:
                self.finish_frame(window)
            else:
                self.frame_members = []
                self.bist_discards += 1
            self.frame_count = 0
            self.frame_windows = ((self.registers[0x004] >> 4) & 3) + 1
            for b, state in enumerate(self.bins):
                if state.pending_freq is None and state.pending_phase is None:
                    continue
                old = state.word
                if state.pending_freq is not None:
                    state.word = state.pending_freq
                new = state.word
                if state.pending_phase is not None:
                    theta = (state.pending_phase + (FRAME_LOAD - 1) * new) & MASK32
                    self.lo.schedule(edge + FRAME_LOAD, b, theta=theta, freq=new)
                else:
                    offset = ((FRAME_LOAD - 1) * (new - old)) & MASK32
                    self.lo.schedule(edge + FRAME_LOAD, b, offset=offset, freq=new)
                state.integrator = new
                state.pending_freq = None
                state.pending_phase = None
                state.stale.update({window, window + 1})

        record = {"edge": edge, "bins": []}
        current = []
        for b, state in enumerate(self.bins):
            best = None
            for p in range(PARTS):
                electrode, i_sum, q_sum = events[p]["bins"][b]
                value = magnitude(i_sum, q_sum)
                if best is None or value > best[0]:
                    best = (value, p, electrode, i_sum, q_sum)
            value, p, electrode, i_sum, q_sum = best
            angle = cordic_angle(i_sum, q_sum)
            flagged = restart or window in state.stale
            entry = {"angle": angle, "mag": value, "part": p, "electrode": electrode, "flagged": flagged}
            current.append(entry)
            before = self.previous[b] if self.previous is not None and self.previous_window == window - 1 else None
            met = (
                before is not None
                and before["mag"] > threshold and value > threshold
                and before["part"] == p and before["electrode"] == electrode
                and not before["flagged"] and not flagged
            )
            applied = met and bool(control >> b & 1)
            load = 0
            if applied:
                error = frequency_error(before["angle"], angle, code)
                state.integrator, state.word = loop_filter(state.integrator, error, kp, ki)
                # bins 2 and 3 run one cycle behind bins 0 and 1
                loop_load = LOOP_LOAD + b // GROUP_BINS
                self.lo.schedule(edge + loop_load, b, freq=state.word)
                load = (edge + loop_load - self.stamp0) & MASK32
            status = (
                angle | int(applied) << 16 | int(met) << 17 | p << 18 | electrode << 20
                | int(flagged) << 26
            )
            words = [0] * WINDOW_WORDS
            words[16] = state.word
            words[17] = status
            words[18] = state.integrator
            words[19] = (edge - self.stamp0) & MASK32
            for q in range(PARTS):
                words[20 + q] = load
            words[24] = value & 0xFFFFFF
            record["bins"].append(words)
        self.records[window] = record
        self.previous = current
        self.previous_window = window

    def finish_frame(self, last_window):
        self.frames.append({
            "epoch": self.epoch, "sequence": self.frame_sequence & 0xFF,
            "windows": list(self.frame_members), "part_epochs": list(self.part_epochs),
            "records": self.records,
        })
        self.frame_sequence += 1
        self.frame_members = []

    def close_frames(self):
        listed = []
        for frame in self.frames:
            words = []
            ready = 0
            complete = True
            for window in frame["windows"]:
                record = frame["records"].get(window)
                if record is None:
                    complete = False
                    break
                ready = max(ready, record["edge"] + LOOP_LOAD + (BINS - 1) // GROUP_BINS + 1)
                reports = []
                for p, part in enumerate(self.parts):
                    found = None
                    for report in part.reports:
                        if report["epoch"] == frame["part_epochs"][p] and report["window"] == window:
                            found = report
                    if found is not None and found.get("alternative"):
                        raise ValueError("a top case lets a baseline load meet a window close")
                    if found is None:
                        complete = False
                        break
                    ready = max(ready, max(found["closes"].values()) + REPORT_LATEST)
                    reports.append(found["beats"])
                if not complete:
                    break
                for b in range(BINS):
                    block = list(record["bins"][b])
                    for k in range(16):
                        block[k] = reports[k // 4][4 * b + k % 4]
                    words.extend(block)
            if complete and ready + FRAME_MARGIN <= self.cycles:
                listed.append({"epoch": frame["epoch"], "sequence": frame["sequence"], "words": words,
                               "ready": ready})
        early = self.buffer(listed, -FRAME_EARLY)
        late = self.buffer(listed, FRAME_LATE)
        if early != late:
            raise ValueError("a tx_ready change meets a frame completion")
        self.dropped = [frame for frame, kept in zip(listed, early) if not kept]
        self.listed = [frame for frame, kept in zip(listed, early) if kept]

    def ready_at(self, cycle):
        value = 1
        for when, level in self.ready_schedule:
            if when <= cycle:
                value = level
        return value

    def buffer(self, frames, shift):
        """Which frames find a free half, with each send stalled while mcu_tx_ready is low"""
        kept = []
        queue = []
        epoch = None
        for frame in frames:
            if frame["epoch"] != epoch:
                queue = []
                epoch = frame["epoch"]
            arrival = frame["ready"] + shift
            queue = [done for done in queue if done > arrival]
            if len(queue) >= 2:
                kept.append(False)
                continue
            start = max([arrival] + queue)
            remaining = int((len(frame["words"]) + 2) * 153.6 / 96.0) + FRAME_SEND_SLACK
            cycle = start
            while remaining > 0:
                if self.ready_at(cycle):
                    remaining -= 1
                cycle += 1
                if cycle > self.cycles + 100000:
                    break
            queue.append(cycle)
            kept.append(True)
        return kept
