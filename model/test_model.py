#!/usr/bin/env python3
"""Reference model self-test"""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
from afe import Lanes, Pen, Scene, Sweeper  # noqa: E402
from arith import (  # noqa: E402
    BINS, CLK_SMP_MHZ, COSINE, LANE_ELECTRODES, LANES, PARTS, QUARTER, SINE, SWEEP_CYCLES, TRK_LATENCY,
    cordic_angle, frequency_word, magnitude, sat, word_hertz, wrap,
)
from part_run import PartitionRun  # noqa: E402
import partition  # noqa: E402
import top_run  # noqa: E402
from top_run import TopRun  # noqa: E402

FAILURES = []
PASSED = []


def check(name, condition, detail=""):
    status = "pass" if condition else "FAIL"
    print("test_model: %-44s %s %s" % (name, status, detail), flush=True)
    if condition:
        PASSED.append(name)
    else:
        FAILURES.append(name)


def test_table():
    expected = [round(2047 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]
    check("quarter-wave table values", QUARTER == expected)
    symmetric = all(SINE[p] == -SINE[(p + 512) % 1024] for p in range(1024))
    mirrored = all(SINE[p] == SINE[511 - p] for p in range(512))
    shifted = all(COSINE[p] == SINE[(p + 256) % 1024] for p in range(1024))
    bounded = max(abs(v) for v in SINE) == 2047
    check("sine odd about a half turn", symmetric)
    check("sine even about a quarter turn", mirrored)
    check("cosine is the sine a quarter turn on", shifted)
    check("table peak is 2047", bounded)


def test_cordic():
    rng = random.Random(7)
    worst = 0
    for _ in range(4000):
        radius = rng.uniform(2000, 2 ** 23 - 1)
        angle = rng.uniform(-math.pi, math.pi)
        i_value = int(radius * math.cos(angle))
        q_value = int(radius * math.sin(angle))
        reference = math.atan2(q_value, i_value) / (2 * math.pi) * 65536
        error = wrap(cordic_angle(i_value, q_value) - round(reference), 16)
        worst = max(worst, abs(error))
    check("CORDIC angle against atan2", worst <= 12, "(worst %d of 2^-16 turn)" % worst)
    for quadrant, (i_value, q_value) in enumerate([(1 << 20, 0), (0, 1 << 20), (-(1 << 20), 0), (0, -(1 << 20))]):
        angle = cordic_angle(i_value, q_value)
        error = wrap(angle - quadrant * 0x4000, 16)
        check("CORDIC axis %d" % quadrant, abs(error) <= 12, "(%04x)" % angle)


def test_arithmetic():
    worst_low = 1.0
    worst_high = 1.0
    for step in range(0, 4096):
        angle = 2 * math.pi * step / 4096
        i_value = int(1e6 * math.cos(angle))
        q_value = int(1e6 * math.sin(angle))
        ratio = magnitude(i_value, q_value) / math.hypot(i_value, q_value)
        worst_low = min(worst_low, ratio)
        worst_high = max(worst_high, ratio)
    check("magnitude within the max + 3/8 min bounds", 0.97 < worst_low and worst_high < 1.07,
          "(%.4f to %.4f)" % (worst_low, worst_high))
    check("sat24 clamps", sat(1 << 23) == (1 << 23) - 1 and sat(-(1 << 23) - 5) == -(1 << 23))
    check("burst contribution rounds down", arith.contribution(-1) == -1 and arith.contribution(63) == 0)
    advance = arith.frequency_error(0x0100, 0x0000, 1)
    check("frequency error scaling", advance == 0x0100 << (8 if LANES == 2 else 7) - 1)


def tone_run(offset_hz, code, windows, base_hz, extra=()):
    cycles = 600 + windows * (1 << code) * SWEEP_CYCLES + 400
    pen = Pen(4.0, 1.0, base_hz + offset_hz, base_hz, 1000.0, 0.0, spread=1.0)
    scene = Scene([pen], seed=3, noise=0.0, offset=0)
    lanes = Lanes(LANES, cycles)
    for k in range(LANES):
        Sweeper(scene, lanes, k, 0, k).sweeps(600, windows * (1 << code))
    actions = [(8, "osc_frame", [frequency_word(base_hz)] * BINS, [0] * BINS), (9, "cfg_write", 0x00, code)]
    for electrode in range(64):
        for k in range(4):
            actions.append((12, "cfg_write", 0x40 + k, 0))
        actions.append((12, "cfg_write", 0x44, electrode))
    return PartitionRun(lanes, actions + list(extra), cycles).run()


def test_phase_advance(inject):
    # The tone's image product lands exactly on a null of the four-sweep sum.
    offset = 5e3
    code = 2
    run = tone_run(offset, code, 6, 222.5e3)
    events = [event for event in run.part.trk_events if not event["restart"]]
    window_cycles = (1 << code) * SWEEP_CYCLES
    expected = offset * window_cycles / (CLK_SMP_MHZ * 1e6) * 65536
    if inject == "advance":
        expected *= 1.1
    worst = 0
    for before, now in zip(events, events[1:]):
        electrode, i_before, q_before = before["bins"][0]
        _, i_now, q_now = now["bins"][0]
        advance = -wrap(cordic_angle(i_now, q_now) - cordic_angle(i_before, q_before), 16)
        worst = max(worst, abs(advance - expected))
    # The 10-bit table index quantizes the LO phase to 64 units of 2^-16 turn.
    check("phase advance of a tone 5 kHz above its bin", len(events) >= 3 and worst <= 48,
          "(expected %.1f, worst error %.1f)" % (expected, worst))
    report = run.part.reports[-1]["beats"]
    check("strongest electrode under the pen", report[0] >> 24 == 20, "(electrode %d)" % (report[0] >> 24))


def test_window_tag(inject):
    # A write in window 1 tagged 3 changes the length from window 4 only.
    if inject == "tag":
        partition.Partition.choose_code = lambda self, window: self.code_schedule.append((window + 1, self.window_code))
    write = 600 + 3 * SWEEP_CYCLES
    run = tone_run(0.0, 1, 7, 222.5e3, extra=[(write, "cfg_write", 0x00, 2 | 3 << partition.WINDOW_TAG_SHIFT)])
    codes = [(event["window"], event["code"], event["restart"]) for event in run.part.trk_events]
    expected = [(0, 1, 1), (1, 1, 0), (2, 1, 0), (3, 1, 0), (4, 2, 1)]
    check("WINDOW write taken at its tagged close", codes[:5] == expected, "(%s)" % codes[:5])


def test_burst_rule():
    cycles = 1400
    pen = Pen(4.0, 1.0, 225e3, 225e3, 500.0, 0.0)
    scene = Scene([pen], seed=4, noise=0.0, offset=0)
    lanes = Lanes(LANES, cycles)
    sweeper = Sweeper(scene, lanes, 0, 0, 0)
    # five samples of electrode 7, then whole bursts from electrode 8 on
    cycle = sweeper.burst(100, 7, length=5)
    for electrode in range(8, 8 + 20):
        cycle = sweeper.burst(cycle, electrode % 32)
    actions = [(8, "osc_frame", [frequency_word(225e3)] * BINS, [0] * BINS)]
    run = PartitionRun(lanes, actions, cycles).run()
    drops = run.part.lanes[0].drops
    kept = sorted(run.part.lanes[0].totals)
    check("partial burst drops once, next burst kept", drops == 1 and kept == sorted(e % 32 for e in range(8, 28)),
          "(drops %d, kept %d)" % (drops, len(kept)))


def framing_run(indices, start=100, inject=None):
    # whole bursts of electrodes 0 to 3, then the indices one a cycle
    cycles = start + 64 + len(indices) + 40
    lanes = Lanes(LANES, cycles)
    sequence = [e for e in range(4) for _ in range(8)] + list(indices)
    for offset, index in enumerate(sequence):
        lanes.put(0, [start + offset], index, [100 + offset])
    run = PartitionRun(lanes, [], cycles).run()
    lane = run.part.lanes[0]
    return lane.drops, lane.bursts - 4, sorted(lane.totals)


def test_framing():
    whole = [e for e in range(4, 8) for _ in range(8)]
    cases = []
    for position in range(2, 9):
        burst = [4] * 8
        burst[position - 1] = 41
        cases.append(("wrong sample %d costs one burst" % position, burst + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])))
    # A wrong first sample reads as a burst of one sample, as a lone sample
    # does, until the samples after it show which it was: two drops.
    cases += [
        ("wrong sample 1 costs one burst, counted as two", [41] + [4] * 7 + whole[8:], (2, 5, [0, 1, 2, 3, 5, 6, 7])),
        ("lone sample spares the burst after", [4] + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])),
        ("wrong samples 7 and 8, the first with the next index, spare the burst after",
         [4] * 6 + [5, 41] + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])),
        ("wrong samples 6 and 7 with the next index spare the burst after",
         [4] * 5 + [5, 5, 4] + whole[8:], (2, 5, [0, 1, 2, 3, 5, 6, 7])),
        ("wrong samples 5 to 7, the last with the next index, spare the burst after",
         [4] * 4 + [41, 42, 5, 4] + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])),
        ("lost sample ends a partial burst", [4] * 7 + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])),
        ("late start loses only the first burst", [9, 9, 9] + whole[8:], (1, 4, [0, 1, 2, 3, 5, 6, 7])),
        ("one-sample bursts end one a sample", list(range(10, 42)) + whole, (32, 36, [0, 1, 2, 3, 4, 5, 6, 7])),
        ("two-sample bursts end one a pair", [e for e in range(10, 26) for _ in range(2)] + whole,
         (16, 20, [0, 1, 2, 3, 4, 5, 6, 7])),
        # The burst of 5 takes the wrong sample and ends one early, and its
        # overflow is no wrong first sample of 6, which stays whole.
        ("wrong eighth sample with the next index spares the burst after", [4] * 7 + [5] * 9 + whole[16:],
         (2, 5, [0, 1, 2, 3, 5, 6, 7])),
    ]
    for name, indices, expected in cases:
        result = framing_run(indices)
        check(name, result == expected, "(drops, bursts, kept: %s)" % (result,))


def test_storm():
    # One-sample bursts at full rate end a burst every sample, but the window
    # is counted in slots of eight samples, so the storm keeps every window at
    # W * 512 cycles and leaves none open.
    code = 1
    start = 600
    storm = 20 * 128
    window_cycles = (1 << code) * SWEEP_CYCLES
    cycles = start + 2 * SWEEP_CYCLES + storm + 6 * (1 << code) * SWEEP_CYCLES + 400
    pen = Pen(4.0, 1.0, 225e3, 225e3, 500.0, 0.0)
    scene = Scene([pen], seed=9, noise=0.0, offset=0)
    lanes = Lanes(LANES, cycles)
    sweeper = Sweeper(scene, lanes, 0, 0, 0)
    cycle = sweeper.sweeps(start, 2)
    for offset in range(storm):
        lanes.put(0, [cycle + offset], offset % LANE_ELECTRODES, [50])
    sweeper.sweeps(cycle + storm, 6 * (1 << code))
    actions = [(8, "osc_frame", [frequency_word(225e3)] * BINS, [0] * BINS), (9, "cfg_write", 0x00, code)]
    for electrode in range(64):
        for k in range(4):
            actions.append((12, "cfg_write", 0x40 + k, 0))
        actions.append((12, "cfg_write", 0x44, electrode))
    part = PartitionRun(lanes, actions, cycles).run().part
    windows = [window for _, window in part.unpredicted()]
    lasts = [event["last"] for event in part.trk_events]
    spacing = sorted({b - a for a, b in zip(lasts, lasts[1:])})
    check("storm leaves no window open", windows == [], "(open %s)" % windows[:4])
    check("storm keeps every window at W * 512 cycles", len(lasts) >= 8 and spacing == [window_cycles],
          "(%d windows, spacing %s)" % (len(lasts), spacing))


def alignment_run(kind, errors, seed):
    # W = 2 at full rate, electrodes in order, with one error pattern in
    # `errors` bursts 300 to 800 cycles apart; returns, for each window, the
    # close's distance from the last sample of the window's last burst and
    # whether that burst was broken
    rng = random.Random(seed)
    code = 1
    windows = 8
    bursts = windows * (1 << code) * LANE_ELECTRODES
    broken = set()
    burst = 40
    while len(broken) < errors and burst < bursts - 4:
        broken.add(burst)
        burst += (300 + rng.randrange(500)) // 8
    # and the last burst of window 3 and the first of window 5
    window_bursts = (1 << code) * LANE_ELECTRODES
    broken |= {4 * window_bursts - 1, 5 * window_bursts}
    if kind == "twos":
        broken = set(range(bursts))
    seconds = {}
    indices = []
    window_ends = []
    for b in range(bursts):
        e = b % LANE_ELECTRODES
        other = (e + 20) % LANE_ELECTRODES
        samples = [e] * 8
        if b in seconds:
            samples = samples[:seconds[b]]
        if b in broken:
            if kind == "eighth":
                samples[7] = (e + 1) % LANE_ELECTRODES
            elif kind == "pair":
                samples[3] = other
                samples[4] = (e + 40) % LANE_ELECTRODES
            elif kind == "same":
                samples[3] = other
                samples[4] = other
            elif kind == "lost":
                samples = samples[:5]
            elif kind == "lone":
                samples = samples[:1]
            elif kind == "edges":
                # one index as samples 1-2, 2-3 or 7-8, in turn
                first = (0, 1, 6)[len(window_ends) % 3]
                samples[first] = other
                samples[first + 1] = other
            elif kind == "adjacent":
                # two short bursts in a row: two samples and two to five, or
                # two to five and two
                turn = len(seconds) % 8
                first, second = (2, 2 + turn // 2) if turn % 2 == 0 else (2 + turn // 2, 2)
                samples = samples[:first]
                seconds[b + 1] = second
            elif kind == "three":
                # three wrong samples of one index with the burst's own on
                # both sides: samples 2-4, 3-5, 4-6 or 5-7
                first = 1 + (b % 4)
                samples[first:first + 3] = [other] * 3
            elif kind == "twos":
                # a storm of two-sample bursts
                samples = samples[:2]
            elif kind == "next":
                # two samples of the next index as samples 6-7 or 7-8
                first = (5, 6)[b % 2]
                samples[first] = (e + 1) % LANE_ELECTRODES
                samples[first + 1] = (e + 1) % LANE_ELECTRODES
        indices += samples
        if (b + 1) % ((1 << code) * LANE_ELECTRODES) == 0:
            window_ends.append((len(indices) - 1, b in broken or b in seconds))
    # a burst after the last window, whose samples end a short last burst
    indices += [bursts % LANE_ELECTRODES] * 8
    start = 100
    lanes = Lanes(LANES, start + len(indices) + 100)
    for offset, index in enumerate(indices):
        lanes.put(0, [start + offset], index, [100])
    actions = [(9, "cfg_write", 0x00, code)]
    for electrode in range(64):
        for k in range(4):
            actions.append((12, "cfg_write", 0x40 + k, 0))
        actions.append((12, "cfg_write", 0x44, electrode))
    part = PartitionRun(lanes, actions, start + len(indices) + 100).run().part
    closes = [part.closed[w][0][0] - start for w in sorted(part.closed)]
    offsets = [(close - end, broken_end) for close, (end, broken_end) in zip(closes, window_ends)]
    return offsets + [(None, broken_end) for _, broken_end in window_ends[len(closes):]]


def test_alignment():
    # Wrong indices take the place of samples and must not move a window;
    # lost samples shorten their burst, which still counts as one. A window
    # closes within two samples after its last burst, or, where that burst
    # is broken, earlier within it.
    for kind, errors in (("eighth", 27), ("pair", 9), ("same", 6), ("lost", 20), ("lone", 28), ("edges", 27),
                         ("next", 27), ("adjacent", 27), ("three", 27), ("twos", 0)):
        offsets = alignment_run(kind, errors, 3)
        within = all(o is not None and (-5 if broken else -2) <= o <= 2 for o, broken in offsets)
        check("windows stay aligned through %d %s errors" % (errors, kind), within,
              "(close offsets %s)" % sorted(set(offsets), key=lambda o: (o[0] is None, o)))


def baseline_load(close, offset, electrode, value):
    word = value & 0xFFFF
    actions = [(close - 12, "cfg_write", 0x40 + k, word) for k in range(4)]
    actions.append((close + offset, "cfg_write", 0x44, electrode))
    return actions


def test_baseline_close():
    # Electrode 5 sits far from the pen, so a large negative baseline lifts it.
    base_hz = 222.5e3
    close = tone_run(0.0, 1, 4, base_hz).part.reports[1]["closes"][0]
    electrodes = []
    for offset in (3, 40):
        reports = tone_run(0.0, 1, 4, base_hz, baseline_load(close, offset, 5, -600)).part.reports
        primary = {beat >> 24 for beat in reports[1]["beats"]}
        alternative = {beat >> 24 for beat in reports[1]["alternative"] or []}
        following = {beat >> 24 for beat in reports[2]["beats"]}
        electrodes.append((5 in primary, 5 in alternative, 5 in following))
    check("commit at close + 3 gives both reports", electrodes[0] == (False, True, True),
          "(report, alternative, next: %s)" % (electrodes[0],))
    check("commit at close + 40 waits for the dump", electrodes[1] == (False, False, True),
          "(report, alternative, next: %s)" % (electrodes[1],))

    # A commit that may change rank 0 leaves the tracked electrode two windows on open.
    try:
        tone_run(0.0, 1, 4, base_hz, baseline_load(close, 3, 5, -4000))
        message = "no error"
    except ValueError as error:
        message = str(error)
    check("open rank 0 refused for tracking", "rank 0" in message, "(%s)" % message[:60])


def test_drop_register():
    # Partition p gets p partial bursts of five samples, and no window closes.
    cycles = 1400
    pen = Pen(4.0, 1.0, 225e3, 225e3, 500.0, 0.0)
    scene = Scene([pen], seed=6, noise=0.0, offset=0)
    lanes = Lanes(PARTS * LANES, cycles)
    for p in range(PARTS):
        sweeper = Sweeper(scene, lanes, p * LANES, p, 0)
        cycle = 200
        for electrode in range(12):
            cycle = sweeper.burst(cycle, electrode, length=5 if electrode < p else 8)
    actions = [(900 + 8 * p, "read", 0x040 + 4 * p, 0xFFFFFFFF) for p in range(PARTS)]
    run = TopRun(lanes, actions, cycles).run()
    values = [value for _, value in sorted(run.reads, key=lambda item: item[0][2])]
    check("DROP[p] counts partial bursts", values == list(range(PARTS)), "(%s)" % values)


def test_loop(inject):
    code = 2
    windows = 26
    window_cycles = (1 << code) * SWEEP_CYCLES
    start = 640
    cycles = start + windows * window_cycles + 200
    pen_hz = 225e3
    start_hz = pen_hz + 20e3
    pen = Pen(4.3, 5.6, pen_hz, pen_hz, 1200.0, 0.0, spread=1.0)
    scene = Scene([pen], seed=5, noise=2.0, offset=0)
    lanes = Lanes(PARTS * LANES, cycles)
    for p in range(PARTS):
        for k in range(LANES):
            Sweeper(scene, lanes, p * LANES + k, p, k).sweeps(start, windows * (1 << code))
    actions = [
        (8, "write", 0x004, code),
        (12, "write", 0x008, 0x2101),
        (16, "write", 0x010, frequency_word(start_hz)),
    ]
    for p in range(PARTS):
        for electrode in range(64):
            actions.append((20, "baseline", p, electrode, [0, 0, 0, 0]))
    run = TopRun(lanes, actions, cycles).run()
    words = [frame["words"][16] for frame in run.listed]
    final_hz = word_hertz(run.bins[0].word)
    error_hz = final_hz - pen_hz
    check("loop converges from 20 kHz off", abs(error_hz) < 500, "(%.0f Hz off after %d windows)" % (error_hz, windows))
    updates = sum(1 for frame in run.listed if frame["words"][17] >> 16 & 1)
    check("loop updates on valid windows", updates >= windows - 8, "(%d updates)" % updates)
    check("frames listed", len(words) >= windows - 4, "(%d frames)" % len(words))


# The BIST-end runs start BIST at cycle 400, and the other partitions send
# window 2 this many edges before the earliest edge of the top's BIST end.
BIST_START = 400
BIST_END_FIRST = BIST_START + top_run.TOP_BIST_CYCLES
BIST_END_LAST = BIST_END_FIRST + top_run.LINK_DELAY
BIST_END_LEAD = 20


def bist_end_run(late):
    # Partition 0 sends each window late cycles after the others. The lanes
    # restart after the partitions' BIST so that the others send window 2
    # BIST_END_LEAD cycles before the earliest edge of the top's BIST end.
    code = 1
    window_cycles = (1 << code) * SWEEP_CYCLES
    start = BIST_START
    end_first = BIST_END_FIRST
    resume = end_first - BIST_END_LEAD - TRK_LATENCY - 3 * window_cycles + 1
    windows = 6
    cycles = resume + windows * window_cycles + late + 2000
    pen = Pen(4.3, 1.6, 225e3, 225e3, 1200.0, 0.0, spread=1.0)
    scene = Scene([pen], seed=8, noise=2.0, offset=0)
    lanes = Lanes(PARTS * LANES, cycles)
    for p in range(PARTS):
        for k in range(LANES):
            skew = late if p == 0 else 0
            Sweeper(scene, lanes, p * LANES + k, p, k).sweeps(resume + skew, windows * (1 << code))
    actions = [(8, "write", 0x004, code), (12, "write", 0x00C, 0xFFFFFF), (start, "bist_packet")]
    for p in range(PARTS):
        for electrode in range(64):
            actions.append((20, "baseline", p, electrode, [0, 0, 0, 0]))
    return TopRun(lanes, actions, cycles).run()


def late_at(edge):
    """The lateness that puts partition 0's window 2 at edge in a BIST-end run"""
    return edge - BIST_END_FIRST + BIST_END_LEAD


def bist_end_refused(edge):
    try:
        bist_end_run(late_at(edge))
    except ValueError as error:
        return str(error)
    return ""


def test_bist_end(inject):
    # Partition 0 sends window 2 twelve edges after the latest end, or in the
    # last guard edge after it when its timing is broken.
    edge = BIST_END_LAST + 12
    if inject == "end_guard":
        edge = BIST_END_LAST + top_run.BIST_END_GUARD
    message = ""
    try:
        run = bist_end_run(late_at(edge))
    except ValueError as error:
        run = None
        message = str(error)
    check("BIST end run clear of the guard edges", run is not None,
          "(partition 0 at cycle %d%s)" % (edge, ": " + message[:60] if message else ""))
    if run is None:
        return
    windows = [window for epoch, window, _ in run.lasts if epoch == 1]
    first = [frame["sequence"] for frame in run.listed][:1]
    check("BIST end drops the window it cuts", windows == [0, 1, 3, 4, 5], "(windows %s)" % windows)
    check("frames restart after the BIST end", first == [0] and len(run.listed) >= 2,
          "(%d frames)" % len(run.listed))
    parts = {frame["words"][17] >> 18 & 3 for frame in run.listed}
    check("partition 0 leads after the cut", parts == {0}, "(partitions %s)" % sorted(parts))
    message = ""
    try:
        bist_end_run(LANE_ELECTRODES + 24)
    except ValueError as error:
        message = str(error)
    check("late vector after a BIST end refused", "too late" in message, "(%s)" % message[:60])

    # check both ends of the guard and the vector that the model collects at the end's last edge
    guard = top_run.BIST_END_GUARD
    edges = [
        BIST_END_FIRST - guard - 1, BIST_END_FIRST - guard,
        BIST_END_LAST + TRK_LATENCY, BIST_END_LAST + guard, BIST_END_LAST + guard + 1,
    ]
    messages = {edge: bist_end_refused(edge) for edge in edges}
    refused = [edge for edge in edges if "at the top's BIST end" in messages[edge]]
    kept = [edge for edge in edges if not messages[edge]]
    check("guard edges of the BIST end refused", refused == edges[1:4] and kept == [edges[0], edges[4]],
          "(refused %s, kept %s of %s)" % (refused, kept, edges))


def framing_without_hold(part, lane, edge, index, products):
    if lane.count == 0:
        part.start_burst(lane, index, products)
    elif index == lane.electrode:
        lane.count += 1
        lane.sums = [a + b for a, b in zip(lane.sums, products)]
        if lane.count == arith.BURST_LEN:
            part.end_burst(lane, edge, True, True)
    else:
        part.end_burst(lane, edge, False)
        part.start_burst(lane, index, products)


framing_with_hold = partition.Partition.frame


def framing_with_merge(part, lane, edge, index, products):
    if lane.held is None and lane.count == 1 and index != lane.electrode:
        lane.electrode = index
        lane.count = 2
        lane.bad = True
        return
    framing_with_hold(part, lane, edge, index, products)


def framing_with_wrong_first(part, lane, edge, index, products):
    # a pair after a first sample of another index makes that sample a wrong first sample
    if lane.held is not None and lane.count == 1 and index == lane.held[0] and index != lane.electrode:
        lane.sums = [a + b for a, b in zip(lane.held[1], products)]
        lane.electrode = index
        lane.held = None
        lane.count = 3
        lane.bad = True
        return
    framing_with_hold(part, lane, edge, index, products)


def framing_without_late_pairs(part, lane, edge, index, products):
    # two wrong samples of other indices late in a burst end it early, as before
    if lane.held is not None and index not in (lane.electrode, lane.held[0]) and 4 <= lane.count <= 6:
        held, held_products = lane.held
        part.end_burst(lane, edge, False)
        part.start_burst(lane, held, held_products)
        lane.held = (index, products)
        return
    framing_with_hold(part, lane, edge, index, products)


def framing_without_return(part, lane, edge, index, products):
    # a held sample of the burst before is taken as a wrong sample of this burst
    if lane.held is not None and index == lane.electrode and lane.count == 2 and lane.held[0] == lane.before:
        lane.held = None
        lane.bad = True
        lane.count = 4
        return
    framing_with_hold(part, lane, edge, index, products)


def end_burst_counting_bursts(part, lane, edge, kept, good=False):
    lane.due = lane.window_slots + 1 == (1 << part.code_of(lane.window)) * LANE_ELECTRODES
    lane.window_slots = 0 if lane.due else lane.window_slots + 1
    partition_end_burst(part, lane, edge, kept, good)


partition_end_burst = partition.Partition.end_burst


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--inject",
                        choices=["table", "cordic", "advance", "loop", "guard", "drops", "cut", "end_guard", "tag", "framing",
                                 "merge", "slots", "whole", "overflow", "split", "take_back", "wrong_first",
                                 "late_pairs", "return"],
                        help="break one value on purpose to see the test fail")
    arguments = parser.parse_args()
    if arguments.inject == "table":
        QUARTER[17] += 1
    if arguments.inject == "cordic":
        arith.CORDIC_ANGLES[3] += 40
    if arguments.inject == "loop":
        # a loop that corrects the wrong way
        top_run.frequency_error = lambda before, now, code: wrap(-arith.frequency_error(before, now, code), 32)
    if arguments.inject == "guard":
        # reports built before the commits that follow the close
        partition.BASE_GUARD_AFTER = 0
    if arguments.inject == "drops":
        TopRun.drop_register = lambda self, p, sent, edge: 0
    if arguments.inject == "cut":
        # a BIST end that keeps the vectors of a window only partly in
        top_run.TopRun.end_bist = lambda self: (setattr(self, "bist_end", None), setattr(self, "bist_done", True))
    if arguments.inject == "framing":
        # every index change ends the burst, with no sample held
        partition.Partition.frame = framing_without_hold
    if arguments.inject == "slots":
        # windows counted in burst ends, as before slots
        partition.Partition.count_slots = lambda self, lane, index: None
        partition.Partition.end_burst = end_burst_counting_bursts
    if arguments.inject == "whole":
        # a run of eight samples ends no slot of its own
        partition.Slots.whole = staticmethod(lambda run: False)
    if arguments.inject == "overflow":
        # samples that continue a whole run count as samples of the next slot
        partition.Slots.overflow = staticmethod(lambda run: False)
    if arguments.inject == "split":
        # no slot ends where a new burst may have begun
        partition.Slots.splits = lambda self: False
    if arguments.inject == "take_back":
        # a split is never taken back
        partition.Slots.takes_back = lambda self: False
    if arguments.inject == "wrong_first":
        partition.Partition.frame = framing_with_wrong_first
    if arguments.inject == "late_pairs":
        partition.Partition.frame = framing_without_late_pairs
    if arguments.inject == "return":
        partition.Partition.frame = framing_without_return
    if arguments.inject == "merge":
        # a second index at k = 1 is taken at once as a wrong first sample
        partition.Partition.frame = framing_with_merge
    test_table()
    test_cordic()
    test_arithmetic()
    test_burst_rule()
    test_window_tag(arguments.inject)
    test_framing()
    test_storm()
    test_alignment()
    test_baseline_close()
    test_drop_register()
    test_phase_advance(arguments.inject)
    test_loop(arguments.inject)
    test_bist_end(arguments.inject)
    print("test_model: %d passed, %d failed" % (len(PASSED), len(FAILURES)))
    if FAILURES:
        print("test_model: FAIL (%s)" % ", ".join(FAILURES))
        return 1
    print("test_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
