"""Partition run on its own ports"""

from arith import BINS
from partition import Oscillators, Partition

# Reads of a counter are only predicted away from its increments.
READ_GUARD = 16


class PartitionRun:
    """Applies a case's actions and lane inputs to the partition model"""

    def __init__(self, lanes, actions, cycles, bist_bound=2500):
        self.lanes = lanes
        self.actions = sorted(actions, key=lambda action: action[0])
        self.cycles = cycles
        self.bist_bound = bist_bound
        self.lo = Oscillators()
        self.part = Partition(0, self.lo)
        self.acks = []
        self.reads = []

    def run(self):
        cfg_queue = []
        pending = list(self.actions)
        reset_until = None
        bist_end = None
        last_take = -1
        self.part.reset_release(0)
        for edge in range(self.cycles):
            # reset pin
            if reset_until is not None and edge == reset_until:
                self.part.reset_release(edge)
                reset_until = None

            while pending and pending[0][0] == edge:
                action = pending.pop(0)
                kind = action[1]
                if kind == "reset":
                    self.part.reset_assert(edge)
                    self.lo.reset()
                    reset_until = edge + action[3]
                    bist_end = None
                    cfg_queue = []
                elif kind in ("cfg_write", "cfg_read"):
                    cfg_queue.append(action)
                elif kind == "osc_frame":
                    if self.accepting(edge):
                        for b in range(BINS):
                            self.lo.schedule(edge + 1, b, theta=action[3][b], freq=action[2][b])
                elif kind == "osc_freq":
                    if self.accepting(edge):
                        for b in range(BINS):
                            if action[2] >> b & 1:
                                self.lo.schedule(edge + 1, b, freq=action[3][b])
                        self.acks.append((edge + 2, action[2]))
                elif kind == "bist_start":
                    if self.accepting(edge) and self.part.bist_start(edge):
                        bist_end = edge + self.bist_bound
                else:
                    raise ValueError("unknown action %s" % kind)

            if bist_end is not None and edge == bist_end:
                self.part.bist_end(edge)
                bist_end = None

            # configuration bus, one request a cycle
            if cfg_queue and self.accepting(edge) and edge > last_take:
                action = cfg_queue.pop(0)
                last_take = edge
                if action[1] == "cfg_write":
                    self.part.cfg_write(edge, action[2], action[3])
                else:
                    self.reads.append((edge, action, self.part.window_code, self.status()))

            self.lo.step(edge)
            self.part.step(edge, self.lanes.inputs(edge))

        if cfg_queue or pending:
            raise ValueError("actions left at the end of the run")
        self.part.settle()
        return self

    def accepting(self, edge):
        return not self.part.in_reset and edge >= self.part.accept_from

    def status(self):
        return int(self.part.in_bist) | int(self.part.bist_done) << 1

    def read_value(self, edge, address, window_code, status):
        if address in (0x10, 0x11):
            lane = address - 0x10
            if lane >= self.part.lane_count:
                return 0
            if self.part.counter_changes(edge - READ_GUARD, edge + READ_GUARD):
                raise ValueError("counter read at cycle %d meets an increment" % edge)
            words = self.part.counters_at(edge)
            return words[lane] if words else 0
        if address == 0x00:
            return window_code
        if address == 0x12:
            return status
        return 0
