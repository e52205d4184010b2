#!/usr/bin/env python3
"""Fault patterns against a lane's burst framing and slot count

Runs the reference model's framing and slot count (partition.py) over a
sweep of whole bursts in which one burst in every 16 carries one fault, for
every pattern of the lists below and every phase of the fault against the
window end, and compares each window with a clean lane's: whether the count
of slots drifts, how far each close lies from the clean close (in cycles of
a full-rate lane that keeps its timing when samples are lost), and whether
any burst that the clean lane keeps moves to another window or is lost. A
second part draws faults at random from those lists, at random spacings. The tables go to stdout
as reStructuredText; the run record "Lost and wrong samples, release 2.3"
holds its output.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import partition  # noqa: E402
from arith import BURST_LEN, LANE_ELECTRODES  # noqa: E402

WINDOW_SLOTS = 5
BURSTS = 400
SPACING = 16


class Probe(partition.Partition):
    """One lane's framing and slot count, with its burst ends recorded"""

    def __init__(self):
        super().__init__(0, partition.Oscillators(), lanes=1)
        self.lane = self.lanes[0]
        self.ended = None

    def end_burst(self, lane, edge, kept, good=False):
        self.ended = kept
        lane.count = 0
        lane.bad = False
        lane.bursts += 1


def run(stream):
    """stream: (cycle, index, burst) of each valid sample; returns the closes
    as (cycle, bursts kept in the window)"""
    probe = Probe()
    lane = probe.lane
    slots = 0
    due = False
    closes = []
    kept = []
    for cycle, index, burst in stream:
        if lane.slots.take(index):
            slots += 1
            if slots == WINDOW_SLOTS:
                slots = 0
                due = True
        probe.ended = None
        probe.frame(lane, cycle, index, [0] * 8)
        if probe.ended is not None:
            if probe.ended:
                kept.append(burst)
            if due:
                due = False
                closes.append((cycle, kept))
                kept = []
    return closes


def sweep(faults):
    samples = []
    for burst in range(BURSTS):
        electrode = burst % LANE_ELECTRODES
        own = [(burst * BURST_LEN + k, electrode, burst) for k in range(BURST_LEN)]
        fault = faults.get(burst)
        if fault is not None:
            kind, detail = fault
            if kind == "lost":
                own = [own[k] for k in detail]
            else:
                for k, index in detail:
                    cycle, _, tag = own[k]
                    own[k] = (cycle, index % LANE_ELECTRODES, tag)
        samples += own
    return samples


INDICES = {"other": 20, "next": 1, "before": -1, "next but one": 2}


def patterns():
    for arrive in range(1, BURST_LEN):
        yield "burst of which %d samples arrive" % arrive, [
            lambda e, s=start, n=arrive: ("lost", list(range(s, s + n))) for start in range(BURST_LEN - arrive + 1)]
    yield "one wrong sample", [
        lambda e, k=k, d=d: ("wrong", [(k, e + d)]) for k in range(BURST_LEN) for d in INDICES.values()]
    for first in range(BURST_LEN - 1):
        yield "two wrong in a row, samples %d-%d" % (first + 1, first + 2), [
            lambda e, k=first, a=a, b=b: ("wrong", [(k, e + a), (k + 1, e + b)])
            for a in INDICES.values() for b in INDICES.values()]
    yield "two wrong apart", [
        lambda e, j=j, k=k, a=a, b=b: ("wrong", [(j, e + a), (k, e + b)])
        for j in range(BURST_LEN) for k in range(j + 2, BURST_LEN) for a in INDICES.values() for b in INDICES.values()]
    yield "three wrong in a row, other indices", [
        lambda e, k=k, a=a, b=b, c=c: ("wrong", [(k, e + a), (k + 1, e + b), (k + 2, e + c)])
        for k in range(BURST_LEN - 2) for a in (20, 1, -1, 2) for b in (27, 1, -1, 2) for c in (33, 1, -1, 2)
        if len({a, b, c}) == 3]
    yield "three wrong in a row, one index", [
        lambda e, k=k: ("wrong", [(k, e + 20), (k + 1, e + 20), (k + 2, e + 20)]) for k in range(BURST_LEN - 2)]


def judge(clean, closes, broken):
    # a count that moved shows as a close a burst or more from the clean one
    drift = len(closes) != len(clean) or any(
        abs(cycle - clean_cycle) >= BURST_LEN for (cycle, _), (clean_cycle, _) in zip(closes, clean))
    late = 0
    early = 0
    moved = 0
    for (cycle, kept), (clean_cycle, clean_kept) in zip(closes[:-1], clean[:-1]):
        late = max(late, cycle - clean_cycle)
        early = max(early, clean_cycle - cycle)
        if set(kept) - broken != set(clean_kept) - broken:
            moved += 1
    return drift, late, early, moved


def pattern_table():
    clean = run(sweep({}))
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 12 12 12 12 12")
    print()
    print("   * - Pattern")
    print("     - Cases")
    print("     - Drifting")
    print("     - Latest close")
    print("     - Earliest close")
    print("     - Moving or losing a kept burst")
    for name, builders in patterns():
        drifting = 0
        late = 0
        early = 0
        moving = 0
        for build in builders:
            worst_moved = 0
            for phase in range(WINDOW_SLOTS + 2):
                faults = {}
                burst = 20 + phase
                while burst < BURSTS - 20:
                    faults[burst] = build(burst % LANE_ELECTRODES)
                    burst += SPACING
                result = judge(clean, run(sweep(faults)), set(faults))
                drifting += result[0]
                late = max(late, result[1])
                early = max(early, result[2])
                worst_moved = max(worst_moved, result[3])
            moving += worst_moved > 0
        print("   * - %s" % name)
        print("     - %d" % len(builders))
        print("     - %d" % drifting)
        print("     - %+d" % late)
        print("     - %+d" % -early)
        print("     - %d" % moving)


def random_table():
    named = [(name, build) for name, builders in patterns() for build in builders]
    pools = [
        ("every pattern but three of one index", [b for n, b in named if "one index" not in n]),
        ("without two wrong apart", [b for n, b in named if "one index" not in n and "apart" not in n]),
    ]
    clean = run(sweep({}))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 30 16 12 12 12 18")
    print()
    print("   * - Patterns drawn")
    print("     - Faulty bursts apart")
    print("     - Drifting draws of 20")
    print("     - Latest close")
    print("     - Earliest close")
    print("     - Windows with a kept burst moved or lost")
    for pool_name, pool in pools:
        for low, high in ((1, 1), (2, 8), (9, 16)):
            drifting = 0
            late = 0
            early = 0
            moved = 0
            for seed in range(20):
                rng = random.Random(seed)
                faults = {}
                burst = 10
                while burst < BURSTS - 10:
                    faults[burst] = rng.choice(pool)(burst % LANE_ELECTRODES)
                    burst += rng.randint(low, high)
                result = judge(clean, run(sweep(faults)), set(faults))
                drifting += result[0]
                late = max(late, result[1])
                early = max(early, result[2])
                moved += result[3]
            print("   * - %s" % pool_name)
            print("     - %d to %d" % (low, high))
            print("     - %d" % drifting)
            print("     - %+d" % late)
            print("     - %+d" % -early)
            print("     - %d" % moved)


if __name__ == "__main__":
    pattern_table()
    random_table()
