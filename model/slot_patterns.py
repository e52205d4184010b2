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
as reStructuredText; the run record "Lost and wrong samples, release 2.4"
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


def place(faults, burst, fault):
    """Put a fault into `faults` at `burst`; a list holds one for each burst in a row"""
    for offset, one in enumerate(fault if isinstance(fault, list) else [fault]):
        faults[burst + offset] = one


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
    for first in range(1, BURST_LEN):
        yield "two short bursts in a row, %d samples first" % first, [
            lambda e, a=first, b=second: [("lost", list(range(a))), ("lost", list(range(b)))]
            for second in range(1, BURST_LEN) if first + second != BURST_LEN]
    yield "two short bursts in a row holding eight together", [
        lambda e, a=first: [("lost", list(range(a))), ("lost", list(range(BURST_LEN - a)))] for first in range(1, BURST_LEN)]
    for arrive in range(1, BURST_LEN):
        yield "twenty bursts in a row of which %d samples arrive" % arrive, [
            lambda e, n=arrive: [("lost", list(range(n)))] * 20]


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
    # a slot lost or added for good leaves the later windows out of step
    stepped = len(closes) != len(clean) or abs(closes[-2][0] - clean[-2][0]) >= BURST_LEN
    return drift, late, early, moved, stepped


def pattern_table():
    clean = run(sweep({}))
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 10 10 10 10 10 10")
    print()
    print("   * - Pattern")
    print("     - Cases")
    print("     - Drifting")
    print("     - Latest close")
    print("     - Earliest close")
    print("     - Moving or losing a kept burst")
    print("     - Out of step at the end")
    for name, builders in patterns():
        drifting = 0
        late = 0
        early = 0
        moving = 0
        stepping = 0
        for build in builders:
            worst_moved = 0
            for phase in range(WINDOW_SLOTS + 2):
                faults = {}
                burst = 20 + phase
                while burst < BURSTS - 40:
                    fault = build(burst % LANE_ELECTRODES)
                    place(faults, burst, fault)
                    burst += max(SPACING, len(fault) + 10) if isinstance(fault, list) else SPACING
                result = judge(clean, run(sweep(faults)), set(faults))
                drifting += result[0]
                late = max(late, result[1])
                early = max(early, result[2])
                worst_moved = max(worst_moved, result[3])
                stepping += result[4]
            moving += worst_moved > 0
        print("   * - %s" % name)
        print("     - %d" % len(builders))
        print("     - %d" % drifting)
        print("     - %+d" % late)
        print("     - %+d" % -early)
        print("     - %d" % moving)
        print("     - %d" % stepping)


def random_table():
    named = [(name, build) for name, builders in patterns() for build in builders
             if "twenty" not in name and "eight together" not in name]
    pools = [
        ("every pattern", [b for n, b in named]),
        ("one burst each", [b for n, b in named if "short bursts" not in n]),
        ("one burst each, without two wrong apart", [b for n, b in named if "apart" not in n and "short bursts" not in n]),
    ]
    clean = run(sweep({}))
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 30 14 10 10 10 14 12")
    print()
    print("   * - Patterns drawn")
    print("     - Faulty bursts apart")
    print("     - Drifting draws of 20")
    print("     - Latest close")
    print("     - Earliest close")
    print("     - Windows with a kept burst moved or lost")
    print("     - Draws out of step at the end")
    for pool_name, pool in pools:
        for low, high in ((1, 1), (2, 8), (9, 16)):
            drifting = 0
            late = 0
            early = 0
            moved = 0
            stepping = 0
            for seed in range(20):
                rng = random.Random(seed)
                faults = {}
                burst = 10
                while burst < BURSTS - 10:
                    fault = rng.choice(pool)(burst % LANE_ELECTRODES)
                    place(faults, burst, fault)
                    burst += rng.randint(low, high) + (len(fault) - 1 if isinstance(fault, list) else 0)
                result = judge(clean, run(sweep(faults)), set(faults))
                drifting += result[0]
                late = max(late, result[1])
                early = max(early, result[2])
                moved += result[3]
                stepping += result[4]
            print("   * - %s" % pool_name)
            print("     - %d to %d" % (low, high))
            print("     - %d" % drifting)
            print("     - %+d" % late)
            print("     - %+d" % -early)
            print("     - %d" % moved)
            print("     - %d" % stepping)


if __name__ == "__main__":
    pattern_table()
    random_table()
