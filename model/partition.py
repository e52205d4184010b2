"""Partition datapath model"""

from arith import (
    ACC_W, BASE_SHIFT, BINS, BURST_LEN, COSINE, ELECTRODES, FIRST_SAMPLE, LANES,
    LANE_ELECTRODES, MASK32, RANKS, SINE, SWEEP_CYCLES, TRK_LATENCY, contribution, magnitude, sat,
)

# A baseline commit this close to a lane's last sample of a window may be used
# by that window's dump or by the next one, so both reports are given. The
# fresh bits can be set up to about nine cycles after the last sample (burst
# handed over by n + 3, read by t + 5), and a commit taken before them is used
# by the window's own dump. A later commit waits for the dump to end.
BASE_GUARD_BEFORE = 8
BASE_GUARD_AFTER = 12

# A report is never complete sooner than this after the later lane's close,
# because 64 dumps must read first, and is always complete within a sweep.
REPORT_EARLIEST = 80
REPORT_LATEST = SWEEP_CYCLES + 40

COUNTER_MAX = 0xFFFF
WINDOW_RESET_CODE = 1

# A WINDOW write carries in bits [9:8] the index, modulo four, of the window
# at whose first lane close the partition takes the code.
WINDOW_TAG_SHIFT = 8
WINDOW_TAG_RESET = 0


class Oscillators:
    """Phase accumulators and frequency words of the four bins"""

    def __init__(self):
        self.theta = [0] * BINS
        self.freq = [0] * BINS
        self.loads = {}

    def reset(self):
        self.theta = [0] * BINS
        self.freq = [0] * BINS
        self.loads = {}

    def schedule(self, edge, bin_index, theta=None, offset=0, freq=None):
        self.loads.setdefault(edge, []).append((bin_index, theta, offset, freq))

    def step(self, edge):
        for b in range(BINS):
            self.theta[b] = (self.theta[b] + self.freq[b]) & MASK32
        for bin_index, theta, offset, freq in self.loads.pop(edge, []):
            if theta is not None:
                self.theta[bin_index] = theta & MASK32
            else:
                self.theta[bin_index] = (self.theta[bin_index] + offset) & MASK32
            if freq is not None:
                self.freq[bin_index] = freq & MASK32

    def lo_values(self):
        values = []
        for b in range(BINS):
            index = self.theta[b] >> 22
            values.append((COSINE[index], SINE[index]))
        return values


class Lane:
    def __init__(self, index):
        self.index = index
        self.owned = range(index * LANE_ELECTRODES, (index + 1) * LANE_ELECTRODES)
        self.drops = 0
        self.bist_drops = 0
        self.restart()

    def restart(self):
        self.count = 0
        self.electrode = 0
        self.sums = [0] * (2 * BINS)
        self.held = None
        self.bad = False
        self.before = 0
        self.bursts = 0
        self.window = 0
        self.totals = {}
        self.slots = Slots()
        self.window_slots = 0
        self.due = False


class Slots:
    """A lane's slots, one for each burst of the sweep, in which it counts its windows

    Wrong indices take the place of samples, so a count of eight samples a
    slot keeps the count while only indices are wrong. Lost samples shorten a
    burst, and the lane finds the burst boundary again from the runs of one
    index (Specification, "Lanes and bursts"):

    * The eighth and sixteenth sample of a run end a slot, whatever the
      count; samples 9 to 15 of a run are not counted. Where the slot before
      ended with eight counted samples, those at the empty slot's start are
      noted as the next burst's, else as the last burst's own.
    * A split ends the slot where a new burst may have begun: at the second
      sample of a run of another index than the slot's electrode, or at a
      sample of a third index after a run of two or more of the slot's
      electrode and one sample of another. The new slot holds the two
      samples.
    * Where the slot's electrode before the split returns within three
      samples, the split is taken back: the count goes on from the slot
      before, whose end was given already, so its next end is not given.
    * Where the slot before the split began at a whole burst's end and both
      slots hold eight samples together, they were one burst with wrong
      samples at its edge: the slot ends there and its end is not given
      again. A sample of another index that makes the eighth is judged at the
      next sample.
    """

    def __init__(self):
        self.fill = 0           # counted samples in the current slot
        self.electrode = None   # the slot's electrode
        self.last = None        # the index of the sample before
        self.run = 0            # samples in the run of that index, 1 to 16
        self.prior_long = False  # the run before that one held two or more samples
        self.prior = None       # and its index
        self.hard = True        # the slot began at the end of a whole burst
        self.tentative = False  # the slot began at a split
        self.pair = False       # at a run of two, not at two single samples
        self.before_fill = 0    # the slot before the split: counted samples
        self.before_total = 0   # and with the uncounted ones at its start
        self.before_slot = None  # and its electrode
        self.before_hard = False  # and whether it began at a whole burst's end
        self.given = False      # the slot's end was given already
        self.over = 0           # uncounted samples while the slot is empty
        self.full = True        # the slot before ended with eight counted samples
        self.pending = False    # the sample before may have been a wrong last one
        self.pending_split = False

    @staticmethod
    def overflow(run):
        # samples 9 to 15 of a run are not counted
        return 9 <= run <= 15

    @staticmethod
    def whole(run):
        return run in (BURST_LEN, 2 * BURST_LEN)

    def splits(self):
        return True

    def takes_back(self):
        return True

    def eight(self, count):
        # the slot before the split, with the uncounted samples at its start,
        # and `count` samples hold eight
        return self.before_total + count == BURST_LEN

    def end(self, hard):
        given = 0 if self.given else 1
        self.given = False
        self.full = self.fill >= BURST_LEN
        self.fill = 0
        self.over = 0
        self.tentative = False
        self.hard = hard
        return given

    def split(self, electrode, head):
        # the slot before the split ends with `head` samples; this one holds two
        given = 0 if self.given else 1
        self.given = False
        if self.tentative and self.before_hard and self.eight(head):
            # the slot before the split and this one held one burst
            self.tentative = False
            self.fill = 2
            self.electrode = electrode
            self.hard = False
            return 0
        self.before_fill = head
        self.before_total = head + self.over
        self.over = 0
        self.before_slot = self.electrode
        self.before_hard = self.hard
        self.tentative = True
        self.pair = True
        self.fill = 2
        self.electrode = electrode
        self.hard = False
        if self.before_hard and self.eight(2):
            self.pending = True
            self.pending_split = True
        return given

    def take(self, index):
        """Take one sample; return the number of slots that it ends (0 or 1)"""
        same = self.last is not None and index == self.last
        run = (9 if self.run == 16 else self.run + 1) if same else 1
        last, last_run = self.last, self.run
        prior_long, prior = self.prior_long, self.prior
        if not same:
            self.prior_long = self.last is not None and self.run >= 2
            self.prior = self.last
        self.last = index
        self.run = run
        if self.overflow(run):
            if self.fill == 0 and self.full:
                self.over = min(self.over + 1, 7)
            return 0
        whole = self.whole(run)
        back = self.takes_back() and self.tentative and not same and index == self.before_slot
        if self.pending:
            self.pending = False
            pending_split, self.pending_split = self.pending_split, False
            if back and self.fill <= 3:
                pass
            elif not same or self.before_total == 1 or pending_split:
                # the sample before was the wrong last sample of the burst
                self.given = True
                self.end(False)
                if same:
                    # the next burst goes on with that sample
                    self.fill = 1
                    self.electrode = index
        back = self.takes_back() and self.tentative and not same and index == self.before_slot and self.fill <= 3
        if back:
            # the electrode before the split returns: the split is taken back
            self.fill = self.before_fill + self.fill + 1
            self.electrode = self.before_slot
            self.given = True
            self.tentative = False
            self.hard = self.before_hard
            if self.fill >= BURST_LEN or whole:
                return self.end(True)
            return 0
        if self.splits():
            if same and run == 2 and self.fill >= 2 and index != self.electrode:
                return self.split(index, self.fill - 1)
            if (not same and last is not None and self.fill >= 3 and last != self.electrode
                    and index != self.electrode and last_run == 1 and prior_long and prior == self.electrode):
                given = self.split(last, self.fill - 1)
                self.pair = False
                return given
        if self.fill == 0:
            self.electrode = index
        self.fill += 1
        ended = False
        if self.tentative and self.before_hard and self.eight(self.fill):
            if (index == self.electrode) if self.pair else (self.fill <= 3):
                # one burst with wrong samples at its edge, whose end was given
                ended = True
                self.given = True
            elif self.pair and not whole:
                self.pending = True
        if ended or self.fill >= BURST_LEN or whole:
            return self.end(not ended)
        return 0


class Partition:
    """One partition: lanes, accumulators, window close and tracked sums"""

    def __init__(self, index, oscillators, lanes=LANES):
        self.index = index
        self.lo = oscillators
        self.lane_count = lanes
        self.baselines = [[0] * (2 * BINS) for _ in range(ELECTRODES)]
        self.base_history = [[(-1, None)] for _ in range(ELECTRODES)]
        self.staged = [0] * (2 * BINS)
        self.epoch = -1
        self.trk_events = []
        self.reports = []
        self.counter_log = []
        self.in_reset = True
        self.in_bist = False
        self.bist_done = False
        self.window_code = WINDOW_RESET_CODE
        self.window_tag = WINDOW_TAG_RESET
        self.lanes = [Lane(k) for k in range(lanes)]
        self.new_epoch(0)

    # reset and BIST

    def new_epoch(self, accept_from):
        self.epoch += 1
        self.accept_from = accept_from
        for lane in self.lanes:
            lane.restart()
        self.closed = {}
        self.window_reports = {}
        self.window_alternatives = {}
        self.code_schedule = [(0, self.window_code)]

        # The restart's own dumps clear the discard flag within a sweep.
        self.reports_done_by = accept_from + REPORT_LATEST
        self.on_time = {-1: True}
        self.open_windows = set()

    def cut(self, edge, lenient=False):
        kept = []
        for event in self.trk_events:
            if abs(event["cycle"] - edge) <= 2 and not lenient:
                raise ValueError("reset or BIST meets trk_valid of window %d" % event["window"])
            if event["cycle"] < edge - 2:
                kept.append(event)
        self.trk_events = kept
        kept = []
        for report in self.reports:
            last = max(report["closes"].values())
            if edge - last < REPORT_EARLIEST:
                continue
            if edge - last <= REPORT_LATEST:
                if not lenient:
                    raise ValueError("reset or BIST meets the report of window %d" % report["window"])
                continue
            kept.append(report)
        self.reports = kept

    def reset_assert(self, edge):
        self.cut(edge)
        self.in_reset = True
        self.in_bist = False
        self.bist_done = False
        self.window_code = WINDOW_RESET_CODE
        self.window_tag = WINDOW_TAG_RESET
        for lane in self.lanes:
            lane.drops = 0
            lane.bist_drops = 0
        self.log_counters(edge)
        self.staged = [0] * (2 * BINS)

    def reset_release(self, edge):
        self.in_reset = False
        self.window_code = WINDOW_RESET_CODE
        self.new_epoch(edge + FIRST_SAMPLE)

    def bist_start(self, edge, lenient=False):
        if self.in_reset or self.in_bist:
            return False
        self.cut(edge, lenient)
        self.in_bist = True
        self.bist_done = False
        return True

    def bist_end(self, edge):
        self.in_bist = False
        self.bist_done = True
        for e in range(ELECTRODES):
            self.set_baseline(e, [0] * (2 * BINS), edge)
        self.new_epoch(edge)

    # configuration

    def set_baseline(self, electrode, values, edge):
        self.baselines[electrode] = list(values)
        self.base_history[electrode].append((edge, list(values)))

    def cfg_write(self, edge, address, data):
        if 0x40 <= address <= 0x43:
            k = address - 0x40
            self.staged[2 * k] = sign16(data & 0xFFFF)
            self.staged[2 * k + 1] = sign16((data >> 16) & 0xFFFF)
        elif address == 0x44:
            self.set_baseline(data & 0x3F, self.staged, edge)
        elif address == 0x00:
            code = data & 7
            if 1 <= code <= 4:
                self.window_code = code
                self.window_tag = (data >> WINDOW_TAG_SHIFT) & 3

    def code_of(self, window):
        code = self.code_schedule[0][1]
        for first, value in self.code_schedule:
            if window >= first:
                code = value
        return code

    # The first lane close of the tagged window takes the latest code for the
    # next window, and every other close keeps the code in use.
    def choose_code(self, window):
        code = self.code_of(window)
        if window % 4 == self.window_tag and self.window_code != code:
            self.code_schedule.append((window + 1, self.window_code))

    def log_counters(self, edge):
        words = [(lane.drops & 0xFFFF) | ((lane.bist_drops & 0xFFFF) << 16) for lane in self.lanes]
        self.counter_log.append((edge, words))

    def counters_at(self, edge):
        value = None
        for when, words in self.counter_log:
            if when < edge:
                value = words
        return value

    def counter_changes(self, first, last):
        return [when for when, _ in self.counter_log if first <= when <= last]

    # lanes

    def step(self, edge, inputs):
        self.settle(edge)
        if self.in_reset or edge < self.accept_from:
            return
        lo = None
        for lane, (valid, electrode, sample) in zip(self.lanes, inputs):
            if not valid:
                continue
            if self.in_bist:
                lane.bist_drops = min(lane.bist_drops + 1, COUNTER_MAX)
                self.log_counters(edge)
                continue
            if lo is None:
                lo = self.lo.lo_values()
            products = []
            for cosine, sine in lo:
                products.append(sample * cosine)
                products.append(sample * sine)
            self.count_slots(lane, electrode)
            self.frame(lane, edge, electrode, products)

    def count_slots(self, lane, index):
        # The window ends with its last slot, and the first burst that ends in
        # that sample or later closes it.
        if lane.slots.take(index):
            lane.window_slots += 1
            if lane.window_slots == (1 << self.code_of(lane.window)) * LANE_ELECTRODES:
                lane.window_slots = 0
                lane.due = True

    def frame(self, lane, edge, index, products):
        if lane.count == 0:
            self.start_burst(lane, index, products)
            return

        # no sample held
        if lane.held is None:
            if index == lane.electrode:
                lane.count += 1
                lane.sums = [a + b for a, b in zip(lane.sums, products)]
                if lane.count == BURST_LEN:
                    good = not lane.bad
                    self.end_burst(lane, edge, good and lane.electrode in lane.owned, good)
            else:
                lane.held = (index, products)
            return

        # a held sample decided by this one
        held, held_products = lane.held
        lane.held = None
        if index == lane.electrode:
            if lane.count == 2 and held == lane.before:
                # the pair that began this burst and the held sample closed
                # the burst before: this sample starts its burst again
                self.end_burst(lane, edge, False)
                self.start_burst(lane, index, products)
                return
            lane.bad = True
            if lane.count == BURST_LEN - 1:
                self.end_burst(lane, edge, False)
                self.start_burst(lane, index, products)
            else:
                lane.count += 2
                if lane.count == BURST_LEN:
                    self.end_burst(lane, edge, False)
        elif index == held:
            self.end_burst(lane, edge, False)
            self.start_burst(lane, held, [a + b for a, b in zip(held_products, products)])
            lane.count = 2
        elif lane.count == BURST_LEN - 1:
            self.end_burst(lane, edge, False)
            self.start_burst(lane, index, products)
        elif lane.count >= BURST_LEN - 4:
            # two wrong samples of other indices late in the burst
            lane.bad = True
            lane.count += 2
            if lane.count == BURST_LEN:
                self.end_burst(lane, edge, False)
        else:
            self.end_burst(lane, edge, False)
            self.start_burst(lane, held, held_products)
            lane.held = (index, products)

    def start_burst(self, lane, electrode, products):
        lane.before = lane.electrode
        lane.count = 1
        lane.electrode = electrode
        lane.sums = products
        lane.bad = False

    def end_burst(self, lane, edge, kept, good=False):
        if kept:
            total = lane.totals.setdefault(lane.electrode, [0] * (2 * BINS))
            for n in range(2 * BINS):
                total[n] = sat(total[n] + contribution(lane.sums[n]), ACC_W)
        else:
            lane.drops = min(lane.drops + 1, COUNTER_MAX)
            self.log_counters(edge)
        lane.count = 0
        lane.bad = False
        lane.bursts += 1
        if lane.due:
            lane.due = False
            self.close_window(lane, edge)

    def close_window(self, lane, edge):
        window = lane.window
        if window not in self.closed:
            self.choose_code(window)
        self.closed.setdefault(window, {})[lane.index] = (edge, lane.totals)
        lane.window += 1
        lane.totals = {}
        if len(self.closed[window]) == self.lane_count:
            self.finish_window(window)

    def tracked_electrodes(self, window):
        # Rank 0 of a report that is open, or that may complete after the
        # close that latches it, is open too.
        if window >= 2 and ((window - 2) in self.open_windows or not self.on_time[window - 1]):
            return None
        report = self.window_reports.get(window - 2)
        if report is None:
            return [0] * BINS
        tracked = [report[b][0][0] for b in range(BINS)]

        # The design may send either report, and the tracked electrode follows
        # the one it sent, so only a rank 0 common to both can be predicted.
        alternative = self.window_alternatives.get(window - 2)
        if alternative is not None:
            for b in range(BINS):
                if alternative[b][0][0] != tracked[b]:
                    raise ValueError("partition %d: the two reports of window %d differ in rank 0 of bin %d, "
                                     "so the tracked electrode of window %d is open" % (self.index, window - 2, b, window))
        return tracked

    def finish_window(self, window):
        lanes = self.closed[window]
        totals = {}
        for _, lane_totals in lanes.values():
            totals.update(lane_totals)
        code = self.code_of(window)
        restart = window == 0 or code != self.code_of(window - 1)
        last = max(edge for edge, _ in lanes.values())
        closes = {k: edge for k, (edge, _) in lanes.items()}

        # A close that may come before the report of the close before it has
        # been sent may wait, and may join the next one. The design then
        # dumps an unknown share of the next window's bursts with it, so the
        # reports of this window and the next are left open. At most one
        # report is under way and one close waits, so every report is sent
        # within two report spans of the latest close.
        on_time = min(closes.values()) > self.reports_done_by
        self.on_time[window] = on_time
        self.reports_done_by = min(max(self.reports_done_by, last) + REPORT_LATEST, last + 2 * REPORT_LATEST)
        if not (on_time and self.on_time[window - 1]):
            self.open_windows.add(window)

        tracked = self.tracked_electrodes(window)
        zero = [0] * (2 * BINS)
        trk = []
        for b in range(BINS):
            electrode = 0 if tracked is None else tracked[b]
            total = totals.get(electrode, zero)
            trk.append((electrode, total[2 * b], total[2 * b + 1]))
        self.trk_events.append({
            "epoch": self.epoch, "window": window, "cycle": last + TRK_LATENCY,
            "last": last, "restart": int(restart), "code": code, "bins": trk,
            "open": tracked is None,
        })
        if window in self.open_windows:
            self.reports.append({
                "epoch": self.epoch, "window": window, "beats": None, "alternative": None,
                "closes": closes, "open": True,
            })
            return
        self.reports.append({
            "epoch": self.epoch, "window": window, "beats": None, "alternative": None,
            "closes": closes, "totals": totals, "due": last + BASE_GUARD_AFTER,
            "primary": self.window_reports, "others": self.window_alternatives,
        })

    def unpredicted(self):
        """Windows (epoch, window) whose report or tracked vectors are open"""
        windows = {(event["epoch"], event["window"]) for event in self.trk_events if event["open"]}
        windows |= {(report["epoch"], report["window"]) for report in self.reports if report.get("open")}
        return sorted(windows)

    def settle(self, edge=None):
        # Build each report once every commit that its dump may use is known.
        for entry in self.reports:
            if "due" not in entry or (edge is not None and edge <= entry["due"]):
                continue
            report, alternative = self.make_report(entry["totals"], entry["closes"])
            entry["primary"][entry["window"]] = report
            if alternative is not None:
                entry["others"][entry["window"]] = alternative
            entry["beats"] = report_beats(report)
            entry["alternative"] = report_beats(alternative) if alternative else None
            for key in ("due", "totals", "primary", "others"):
                del entry[key]

    def make_report(self, totals, closes):
        zero = [0] * (2 * BINS)
        baseline_now = []
        baseline_alt = []
        uncertain = 0
        for e in range(ELECTRODES):
            close = closes[e // LANE_ELECTRODES]
            before = None
            late = None
            for when, values in self.base_history[e]:
                if when < close - BASE_GUARD_BEFORE:
                    before = values
                elif when <= close + BASE_GUARD_AFTER:
                    late = values
            baseline_now.append(before)
            baseline_alt.append(late if late is not None else before)
            if late is not None and late != before:
                uncertain += 1
        if uncertain > 1:
            raise ValueError("more than one baseline load meets window close in partition %d" % self.index)
        if None in baseline_now or None in baseline_alt:
            raise ValueError("a report of partition %d uses a baseline that was never loaded" % self.index)
        report = rank(totals, baseline_now, zero)
        alternative = rank(totals, baseline_alt, zero) if uncertain else None
        if alternative == report:
            alternative = None
        return report, alternative


def rank(totals, baselines, zero):
    report = []
    for b in range(BINS):
        entries = []
        for e in range(ELECTRODES):
            total = totals.get(e, zero)
            base = baselines[e]
            d_i = sat(total[2 * b] - (base[2 * b] << BASE_SHIFT), ACC_W)
            d_q = sat(total[2 * b + 1] - (base[2 * b + 1] << BASE_SHIFT), ACC_W)
            entries.append((magnitude(d_i, d_q), e))
        entries.sort(key=lambda item: (-item[0], item[1]))
        report.append([(e, m) for m, e in entries[:RANKS]])
    return report


def report_beats(report):
    beats = []
    for b in range(BINS):
        for electrode, value in report[b]:
            beats.append((electrode << 24) | (value & 0xFFFFFF))
    return beats


def sign16(value):
    return value - 0x10000 if value & 0x8000 else value
