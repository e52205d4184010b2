Landfall-PRX specification
==========================

Landfall-PRX is the active-pen receive array of a 256-electrode touch
controller. Four partitions (``prx_part``, instances ``u_part0`` to
``u_part3``) each demodulate the sample lanes of 64 electrodes at four
frequency bins, the tip and ring frequencies of two pens. The top level
(``prx_top``) holds the oscillators, the frequency-locked loop that tracks pen
clock drift, the result buffer, the MCU link, memory BIST and the test access
port. Ports, registers and packets are given in the interface document; this
document gives the behaviour behind them, with the numbers that verification
needs.

Lanes and bursts
----------------

A lane presents one 12-bit sample per cycle with ``valid`` and a 6-bit
electrode index. With two lanes, lane 0 owns electrodes 0 to 31 of its
partition and lane 1 owns 32 to 63. With one lane, lane 0 owns all 64.

Samples are grouped into bursts of eight valid samples of one electrode. Each
lane keeps a count *k* of the valid samples in its current burst and the
burst's electrode *e*. For each valid sample with index *x*:

* With *k* = 0, the sample starts a burst: *e* = *x*, *k* = 1.
* With *x* = *e*, *k* increments. At *k* = 8 the burst is complete and *k*
  returns to 0.
* With *x* /= *e*, the partial burst is dropped and counted, and the sample
  starts the next burst as its first sample (*e* = *x*, *k* = 1).

A complete burst whose electrode is not owned by the lane is dropped and
counted. Cycles without ``valid`` do not end a burst. A dropped burst, complete
or partial, still counts as one burst of the window, so a lane's windows stay
aligned with the sweep when data is lost. Only the partial burst is lost: a
lane that starts mid-burst (after a reset or BIST) loses at most the samples
before the first index change.

A sweep is ``LANE_ELECTRODES`` bursts (32 with two lanes). A window is W
sweeps, W = 2\ :sup:`w` with the code *w* of ``WINDOW`` (1 to 4), so a lane's
window has W * 32 bursts and lasts W * 256 cycles at full rate. A frame is F
windows. Window and burst counters restart at reset and after BIST.

Local oscillators
-----------------

Each partition holds four 32-bit phase accumulators θ\ :sub:`b` and frequency
words f\ :sub:`b`. Every cycle θ\ :sub:`b` ← θ\ :sub:`b` + f\ :sub:`b` (mod
2\ :sup:`32`). A frame-start load sets θ and f of all bins, and a loop
correction sets f of one bin, in the cycle after the partition's input
register takes the strobe. The top sends the NCO phase plus ``OSC_LATENCY``
(3) frequency words, so a partition's θ\ :sub:`b` equals the NCO bank's in
every cycle.

The sample captured by a lane's input register at edge *n* is mixed with
θ\ :sub:`b`\ (*n*), the oscillator value held in cycle *n* + 1. The table
index is *p* = θ[31:22] (10 bits), with quadrant *q* = *p*\ [9:8] and
position *i* = *p*\ [7:0]. The quarter-wave table is

    T[i] = round(2047 * sin(2π (i + 0.5) / 1024)),  i = 0 to 255

and the sine is +T[i], +T[255 - i], -T[i], -T[255 - i] in quadrants 0 to 3. The
cosine is the sine of *p* + 256 (mod 1024). Both are 12-bit two's complement in
-2047 to 2047.

Mixing and burst sums
---------------------

Each sample *s* gives eight products per lane, I\ :sub:`b` = *s* * cos and
Q\ :sub:`b` = *s* * sin, each exact in 23 bits. The eight products of each kind
are summed over the burst into a 27-bit burst sum *B*. The accumulator
contribution is *c* = *B* >>> 6 (arithmetic shift, rounding toward minus
infinity).

Accumulators
------------

Three 64x64 SRAMs hold, at the electrode's address, the eight 24-bit window
totals ``{Q3, I3, Q2, I2, Q1, I1, Q0, I0}`` (bits 0 to 191 in that order from
I0 up, 64 bits a macro). A complete owned burst updates its electrode by
read-modify-write: total ← sat24(total + *c*), where sat24 clamps to -2\
:sup:`23` to 2\ :sup:`23` - 1.

Each electrode has a ``fresh`` bit and the partition a ``discard`` flag. A lane
closes its window at the read-modify-write stage: in the cycle after the read
of its last burst of the window issues, or the slot where that read would
issue if the burst was dropped, the fresh bits of the lane's electrodes are
set. The next read-modify-write of a fresh electrode writes sat24(*c*) in
place of the total, clears the fresh bit and hands the old total to the close
pipeline. A sweeper uses idle SRAM cycles to read any electrode that is still
fresh and write it to zero. It clears the fresh bit with its read, and skips an
electrode that is in a burst or waiting for its read-modify-write on either
lane, so two accesses to one address never interleave. Every electrode is thus
dumped exactly once per window, within one sweep of the close.

Reset and the end of a BIST run set every fresh bit and the discard flag. The
first dump after them clears the SRAMs and sends no report, and its window is
marked restart on ``trk_restart``.

Window close
------------

For each dumped electrode, the close pipeline reads the baselines (two 64x64
SRAMs, eight 16-bit values in the ``BASE_DATA`` order, 128 bits) and forms, for
each bin,

    d\ :sub:`I` = sat24(I - (base\ :sub:`I` << 8)),  d\ :sub:`Q` = sat24(Q - (base\ :sub:`Q` << 8))

    mag = max(\|d\ :sub:`I`\|, \|d\ :sub:`Q`\|) + ((3 * min(\|d\ :sub:`I`\|, \|d\ :sub:`Q`\|)) >> 3)

as a 24-bit unsigned value. It keeps the four largest magnitudes of each bin,
ties going to the lower electrode index. When all 64 electrodes of the window
are dumped it sends the report (16 beats). The next window close comes at least
two sweeps later, after the dump has ended.

Tracked sums
------------

For each bin the partition keeps the I and Q window sums of one tracked
electrode in registers, with the same saturating arithmetic as the
accumulators, so that they equal that electrode's dumped totals. The tracked
electrode of bin *b* is rank 0 of bin *b* in the latest completed report,
latched by each lane at its own window close, so it never changes inside a
window. Before the first report it is electrode 0. When both lanes have closed
window *n*, the partition presents the sums with ``trk_valid`` in a fixed
number of cycles (six registers from the lane input register to the output
register).

Tracking loop
-------------

The *window event* is the edge at which the top has taken ``trk_valid`` of
window *n* from all four partitions. For each bin the top selects the
partition with the largest tracked magnitude, max + 3/8 min of \|I\| and
\|Q\| as above, ties to the lower partition. A CORDIC in vectoring mode (12
iterations, 16-bit angle in units of 2\ :sup:`-16` turn) gives the angle
*z*\ :sub:`n`:

* Inputs are sign-extended to 27 bits. If I < 0 the vector is negated and *z*
  starts at 0x8000, else at 0.
* Iteration *i* = 0 to 11: if Q >= 0, I ← I + (Q >>> *i*), Q ← Q - (I >>> *i*),
  *z* ← *z* + A\ :sub:`i`; else I ← I - (Q >>> *i*), Q ← Q + (I >>> *i*),
  *z* ← *z* - A\ :sub:`i`, with both right sides using the values before the
  step and A\ :sub:`i` = round(65536 * atan(2\ :sup:`-i`) / 2π).

The phase advance is *d* = *z*\ :sub:`n-1` - *z*\ :sub:`n` as a 16-bit signed
value, and the frequency error is *e* = *d* << (8 - *w*) with two lanes (7 -
*w* with one), as a 32-bit signed value. The PI filter gives

    integ ← integ + (*e* >>> *ki*),   f ← integ + (*e* >>> *kp*)   (mod 2\ :sup:`32`)

The update of bin *b* is applied only when its enable bit is set, the tracked
magnitudes of windows *n* - 1 and *n* both exceed ``LOOP_THRESHOLD``, the
selected partition and electrode are the same in both, and neither window is
marked restart or started before an oscillator write of bin *b* took effect.
The corrected word goes to the NCO bank and to the four partitions in the same
cycle. The loop latency, from the cycle in which the last sample of the window
on the latest lane is at the ports to the first cycle in which every
partition's oscillator register holds the corrected word, is 20 cycles: 6 in
the partition, 2 for the top's input register and selection, 6 for the CORDIC,
2 for the phase difference and filter, 2 for the frequency register and the
repeater, and 2 for the partition's input and oscillator registers.

At each frame start (every F window events, counted from reset) the NCO bank
applies pending oscillator writes, loads the written bins' integrators, and
sends frequency words and phases to every partition with ``osc_load_frame``.
