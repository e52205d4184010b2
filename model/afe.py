"""Pen tones and AFE sample lanes"""

import math

import numpy

from arith import BURST_LEN, CLK_SMP_MHZ, ELECTRODES, LANE_ELECTRODES, PARTS

GRID = 16
SAMPLE_MAX = 2047

# Bins 0 and 1 are the tip and ring of pen A, bins 2 and 3 those of pen B. An
# electrode is visited once a sweep, so a window of W sweeps sums only W bursts
# of it and rejects a product of two tones only where that product falls on a
# null of the W-point sum. The tones are therefore set in units of the visit
# rate. The tracking tones put every difference and image product on a null at
# four or more sweeps, except the images of each tip with the other pen's ring,
# which stand still, so the rings are kept weak. At two sweeps no set of four
# tones can be separated, and the workload tones sit on a grid of half the
# visit rate, where every product either cancels or stands still.
VISIT_HZ = CLK_SMP_MHZ * 1e6 / (LANE_ELECTRODES * BURST_LEN)
TRACKING_TONES_HZ = [VISIT_HZ * k for k in (0.375, 1.125, 0.875, 0.625)]
WORKLOAD_TONES_HZ = [VISIT_HZ * k for k in (0.25, 0.75, 1.25, 1.75)]


def electrode_position(part, electrode):
    index = part * ELECTRODES + electrode
    return index % GRID, index // GRID


class Pen:
    """One pen: position, two tones, amplitudes and drift"""

    def __init__(self, x, y, tip_hz, ring_hz, tip_amplitude, ring_amplitude, spread=1.5):
        self.x = x
        self.y = y
        self.tones = [tip_hz, ring_hz]
        self.amplitudes = [tip_amplitude, ring_amplitude]
        self.phases = [0.0, 0.0]
        self.drift = [0.0, 0.0]
        self.spread = spread
        self.lifted = []

    def coupling(self, part, electrode):
        ex, ey = electrode_position(part, electrode)
        distance = math.hypot(ex - self.x, ey - self.y)
        return 1.0 / (1.0 + (distance / self.spread) ** 2)

    def phase(self, tone, cycles):
        seconds = cycles / (CLK_SMP_MHZ * 1e6)
        turns = self.tones[tone] * seconds + 0.5 * self.drift[tone] * seconds ** 2
        return 2 * math.pi * turns + self.phases[tone]

    def present(self, cycles):
        mask = numpy.ones(len(cycles))
        for first, last in self.lifted:
            mask[(cycles >= first) & (cycles < last)] = 0.0
        return mask


class Scene:
    """Analog input of every electrode"""

    def __init__(self, pens, seed, noise=2.0, offset=16, normalized=False):
        self.pens = pens
        self.normalized = normalized
        self.noise = noise
        self.rng = numpy.random.default_rng(seed)
        self.offsets = self.rng.integers(-offset, offset + 1, size=(PARTS, ELECTRODES))

    def samples(self, part, electrode, cycles):
        cycles = numpy.asarray(cycles, dtype=numpy.float64)
        value = numpy.full(len(cycles), float(self.offsets[part][electrode]))
        couplings = [pen.coupling(part, electrode) for pen in self.pens]
        if self.normalized:
            total = sum(couplings)
            couplings = [c / total for c in couplings]
        for pen, coupling in zip(self.pens, couplings):
            gain = coupling * pen.present(cycles)
            for tone in range(2):
                value += gain * pen.amplitudes[tone] * numpy.cos(pen.phase(tone, cycles))
        value += self.rng.normal(0.0, self.noise, len(cycles))
        return numpy.clip(numpy.round(value), -SAMPLE_MAX, SAMPLE_MAX).astype(numpy.int64)


def workload_pens(rows=(5.6, 10.2)):
    # With the pens' shares of one budget, the four amplitudes add up to 1960 of
    # the 2047 counts on every electrode.
    amplitude = 980.0
    tones = WORKLOAD_TONES_HZ
    pen_a = Pen(4.3, rows[0], tones[0], tones[1], amplitude, amplitude, spread=2.0)
    pen_b = Pen(11.4, rows[1], tones[2], tones[3], amplitude, amplitude, spread=2.0)
    pen_a.phases = [0.4, 4.0]
    pen_b.phases = [1.1, 2.3]
    return [pen_a, pen_b]


def tracking_pens(rows=(5.6, 10.2)):
    tones = TRACKING_TONES_HZ
    pen_a = Pen(4.3, rows[0], tones[0], tones[1], 1000.0, 300.0)
    pen_b = Pen(11.4, rows[1], tones[2], tones[3], 1000.0, 300.0)
    pen_a.phases = [0.4, 4.0]
    pen_b.phases = [1.1, 2.3]
    return [pen_a, pen_b]


class Lanes:
    """Per-cycle inputs of every lane of one level"""

    def __init__(self, lane_count, cycles):
        self.lane_count = lane_count
        self.cycles = cycles
        self.valid = numpy.zeros((lane_count, cycles), dtype=numpy.int64)
        self.electrode = numpy.zeros((lane_count, cycles), dtype=numpy.int64)
        self.sample = numpy.zeros((lane_count, cycles), dtype=numpy.int64)

    def put(self, lane, cycles, electrode, values, valid=None):
        cycles = numpy.asarray(cycles)
        self.valid[lane, cycles] = 1 if valid is None else valid
        self.electrode[lane, cycles] = electrode
        self.sample[lane, cycles] = values

    def inputs(self, cycle):
        return [
            (int(self.valid[k, cycle]), int(self.electrode[k, cycle]), int(self.sample[k, cycle]))
            for k in range(self.lane_count)
        ]


class Sweeper:
    """Builds the burst sequence of one lane from a scene"""

    def __init__(self, scene, lanes, lane, part, part_lane):
        self.scene = scene
        self.lanes = lanes
        self.lane = lane
        self.part = part
        self.owned = list(range(part_lane * LANE_ELECTRODES, (part_lane + 1) * LANE_ELECTRODES))

    def burst(self, start, electrode, length=BURST_LEN, index=None, gaps=()):
        cycles = []
        cycle = start
        while len(cycles) < length:
            if cycle not in gaps:
                cycles.append(cycle)
            cycle += 1
        values = self.scene.samples(self.part, electrode % ELECTRODES, cycles)
        self.lanes.put(self.lane, cycles, electrode if index is None else index, values)
        return cycle

    def sweeps(self, start, count, order=None, rng=None):
        cycle = start
        for _ in range(count):
            electrodes = list(self.owned)
            if order == "random":
                rng.shuffle(electrodes)
            for electrode in electrodes:
                cycle = self.burst(cycle, electrode)
        return cycle
