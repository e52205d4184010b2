Landfall-PRX specification
==========================

Landfall-PRX is the active-pen receive array of a 256-electrode touch
controller. Four partitions (``prx_part``, instances ``u_part0`` to
``u_part3``) each demodulate the sample lanes of 64 electrodes at four
frequency bins, the tip and ring frequencies of two pens. The top level
(``prx_top``) holds the oscillators, the frequency-locked loop that tracks pen
clock drift, the result buffer, the MCU link, memory BIST and the test access
port. The interface document specifies the ports, registers and packets, and
this document the behaviour behind them.

Lanes and bursts
----------------

A lane presents one 12-bit sample per cycle with ``valid`` and a 6-bit
electrode index. With two lanes, lane 0 owns electrodes 0 to 31 of its
partition and lane 1 owns 32 to 63. With one lane, lane 0 owns all 64.

The number of lanes is ``LANES`` in ``prx_pkg``, and the design is built with
one lane, the size that comes nearest the planned 26,000 cells a partition
(see "Sizes and margins"). One lane halves the electrode rate from 4.8 MS/s to
2.4 MS/s. The RTL, the model and the testbenches keep both sizes.

Samples are grouped into bursts of eight valid samples of one electrode. Each
lane keeps a count *k* of the samples in its current burst and the burst's
electrode *e*, and it can hold back one sample, of index *s*, until the next
sample shows which burst it belongs to. A burst with a wrong sample is *bad*.
For each valid sample with index *x*:

* With *k* = 0, the sample starts a burst: *e* = *x*, *k* = 1.
* With no sample held and *x* = *e*, *k* increments. At *k* = 8 the burst is
  complete and *k* returns to 0.
* With no sample held and *x* /= *e*, the sample is held (*s* = *x*) and no
  burst ends yet.
* With a sample held, *x* = *e*, *k* = 2 and *s* equal to the electrode of
  the burst before, the two samples of *e* and the held one were the last
  samples of the burst before: the burst of *e* ends as a partial burst and
  *x* starts it again (*k* = 1).
* In any other case with a sample held and *x* = *e*, the held sample was a
  wrong sample of this burst, which is bad and counts both samples. If the
  held sample was the eighth, the burst is complete at it and *x* starts a
  burst. Otherwise *k* increases by two, and at *k* = 8 the burst is complete.
* With a sample held and *x* = *s*, the burst of *e* ends as a partial burst,
  and the burst of *s* goes on with *k* = 2.
* With a sample held and *x* equal to neither, a held eighth sample completes
  the burst of *e* as a bad burst, and *x* starts a burst. With *k* from 4 to
  6, the held sample and *x* are two wrong samples late in the burst, which is
  bad: *k* increases by two, and at *k* = 8 the burst is complete. Otherwise
  the burst of *e* ends as a partial burst, the burst of *s* goes on with *k*
  = 1, and *x* is held.

Partial and bad bursts are dropped and counted, and so is a complete burst
whose electrode is not owned by the lane. Cycles without ``valid`` neither end
a burst nor release a held sample. One wrong index in any position of a burst,
two in a row with any indices, and three in a row with different indices or
with one index cost only that burst. Two wrong samples apart, one of them the eighth and the
other the first or a third that carries the index of the burst before, can
also cost the burst after: the first leaves *k* one sample behind, so the
eighth and the next burst's first sample read as two wrong samples late in
the burst. A wrong first sample reads as a burst of one sample, as a
lone sample does, so it is counted as two dropped bursts. A burst of which only
one sample arrives is a partial burst of its own and costs no other burst. A
lane that starts mid-burst (after a reset or BIST) loses at most the samples
before the first index change. A stream in which every sample carries a new
index ends one burst per sample. Wrong samples at the end of a burst that carry
the next burst's index read as the first samples of that burst, which is then
kept with them in place of its own last ones, and its last samples end on
their own as a partial burst.

A lane counts its windows in *slots*, one for each burst of the sweep, not in
ended bursts. Wrong indices take the place of samples, so while only indices
are wrong a count of eight samples a slot follows the bursts. Lost samples
shorten a burst, and the lane finds the burst boundary again from its *runs*,
the samples in a row that carry one index. The lane keeps the number *f* of
counted samples in the current slot, the slot's electrode *r* (the index of
its first sample, or the one that a split gave it), the length of the current
run, and, after a split, the slot before it: its count *p*, its count *q* with
the uncounted samples at its start, its electrode *r'*, and whether it began
at a *whole end* (an end at *f* = 8 or at a run's eighth sample). For each
valid sample *x*:

* Samples 9 to 15 of a run are that burst's overflow, or wrong samples of a
  neighbouring burst that carry its index, and are not counted; while the
  slot is empty after a slot that ended with eight counted samples, they are
  noted as uncounted samples at its start (after a shorter one they were
  that burst's own).
* The eighth and the sixteenth sample of a run are the last of a whole burst,
  and the slot ends there, whatever *f*.
* A *split* ends the slot where a new burst may have begun, and its end is
  given at once: at the second sample of a run of an index other than *r*
  that begins after one or more samples of the slot, and at a sample of a
  third index that follows one sample of another index after a run of two or
  more of *r*. The slot before keeps the samples before those two (*p*), and
  the new slot holds the two (*f* = 2), with the index of the first as *r*.
* Where *r'* returns while the new slot holds at most three samples, the
  split is *taken back*: those samples were wrong samples of the slot before,
  which goes on with *f* = *p* + those samples + 1, and whose end, given at
  the split, is not given again at its next end.
* Where the slot before a split began at a whole end and both slots hold
  eight samples together (*q* + *f* = 8), they were one burst with wrong
  samples at its edge, and the slot ends without its end being given again:
  at a sample of the split's index, or, after a split at two single samples,
  while the new slot holds at most three. A sample of another index that
  makes the eighth is the burst's wrong last sample if the next sample has
  another index again or *q* = 1, and otherwise starts the next burst. Where
  both slots hold eight at the split itself, the burst ends there, unless
  *r'* returns at the next sample.
* Any other sample adds one to *f*, and at *f* = 8 the slot ends.

Two runs of two indices between whole bursts that hold fewer than eight
samples together thus count as two short bursts, since a burst whose only
fault is wrong samples holds eight, and two runs that hold eight together
(one and seven, two and six, and so on) count as one burst with wrong samples
at its edge.

A window ends with its last slot, and the first burst that ends in that
sample or later is the window's last burst: the lane closes the window with it.
The next window counts its slots from the end of that last slot. A burst of
which one to seven samples arrive counts as one slot, and so does a burst with
one or two wrong samples in any positions and with any indices, three in a
row with different indices, or three in a row with one index, at its edge or
with its own electrode on both sides. Two short bursts in a row count as two
slots where they hold fewer than eight samples together, but for the patterns
listed below, and a storm of bursts that each come short with two, three,
five, six or seven samples counts one slot a burst. Where faulty bursts stand
at least one whole burst apart, every window holds the slots of a clean
lane's window, however many faults come, and the same kept bursts, but for the
burst after two wrong samples apart that cost it (see above). A window closes
at most two samples after a clean lane's close, counted in samples that
arrive, three where its last burst holds two wrong samples apart. Where its
last burst begins with a wrong sample, or holds two or three wrong samples in
a row among its first five, the lane cannot yet tell them from a short burst
and the start of the next, and closes up to five samples early, inside that
burst, which is dropped.

Where a stream can be read as one fault or as two, the slot count takes the
reading with one fault. The following patterns are therefore counted as one
slot too few, which moves the lane's later windows by one burst for good
(until a reset or BIST), so that frames mix windows:

* two short bursts in a row that hold eight samples together (one and seven,
  two and six, up to seven and one), read as one burst with wrong samples at
  its edge;
* a burst of which one sample arrives followed by a burst of which one or six
  arrive, read as one burst with wrong first samples;
* a burst of which six samples arrive followed by one of which one arrives,
  read as one burst with two wrong samples as its seventh and eighth;
* a storm of four-sample bursts after a whole burst, whose first two hold
  eight samples together;
* a stream in which every sample carries a new index, which counts one slot
  every eight samples.

Two short bursts in a row of four or five samples and then one sample count
as two slots, but the framing reads the single sample and the next burst's
first as two wrong samples late in the burst, and the burst after them is
dropped. Faults in neighbouring bursts can also cost or add a slot, among them
a fault in the burst after two wrong samples apart that cost it, and a burst
of seven samples followed, one whole burst later, by three wrong samples whose
first carries the index of the burst before. The model's ``slot_patterns.py``
runs these patterns against a clean lane.

A sweep is ``LANE_ELECTRODES`` bursts (64 with one lane, 32 with two). A window
is W sweeps, W = 2\ :sup:`w` with the code *w* of ``WINDOW`` (1 to 4), so a
lane's window has W * ``LANE_ELECTRODES`` slots and lasts W * 512 cycles at
full rate with one lane (W * 256 with two). A frame is F
windows. Window, slot and burst counters restart at reset and after BIST. The lanes
take no sample before edge 2 after the partition's reset pin is sampled high,
because of the partition's own two-stage reset synchronizer. A ``WINDOW`` write
of the code already in use changes nothing and marks no restart.

A ``WINDOW`` write carries a tag beside the code, the index modulo four of the
window whose close takes the code. The partition keeps the latest valid code
and its tag. At the first lane close of a window whose index modulo four equals
the tag, it takes the latest code for the next window, and at every other close
it keeps the code in use. The other lane uses the same length for that window
index. A reset and the end of BIST take the latest code at once, for window 0.
The top chooses the tag so that every partition changes length at the same
window (see "Tracking loop").

While BIST starts and runs, the lanes drop their samples. A valid sample taken
at edge *e* is dropped, and counted in ``DROP_LANE`` [31:16], when
``bist_start`` was taken at edge *e* or *e* - 1 or ``bist_busy`` is high at
edge *e*. A burst whose last sample is taken at edge *n* is still handed to
the accumulators when ``bist_start`` is taken at edge *n* + 3 or later. An
earlier start abandons it without a count. While the lanes drop samples,
their counts, held samples and burst flags stay cleared.

Local oscillators
-----------------

Each partition holds four 32-bit phase accumulators θ\ :sub:`b` and frequency
words f\ :sub:`b`. Every cycle θ\ :sub:`b` ← θ\ :sub:`b` + f\ :sub:`b` (mod
2\ :sup:`32`). A frame-start load sets θ and f of all bins, and a loop
correction sets f of one bin, in the cycle after the partition's input
register takes the strobe. The top sends each phase advanced by the cycles
between the NCO bank and the partitions' load, so a partition's
θ\ :sub:`b` equals the NCO bank's in every cycle. Reset clears θ and f in the
partitions and in the NCO bank, and BIST leaves them running.

The words cross the strip two bins a cycle, bins 0 and 1 first. The top's
phase register for bin *b* runs ``OSC_LATENCY`` (3) cycles ahead of the
partitions. At a frame start the repeaters take bins 0 and 1 in the first
cycle, with the phase advanced by one more word, and bins 2 and 3 in the
second, when the phase register itself has moved on by that word. Each
partition then loads all four bins together. A correction is sent in the
cycle of its own strobe, and the corrections of bins 2 and 3 come one cycle
after those of bins 0 and 1 (see "Tracking loop"), so the two groups never
meet. The table gives the edges of the two loads, counted from the window
event *E*.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Load
     - Top repeater register
     - Partition oscillator register
     - First cycle with the new value
   * - Frame start
     - *E* + 2 (bins 0, 1), *E* + 3 (bins 2, 3)
     - *E* + 5
     - *E* + 6
   * - Loop correction, bins 0 and 1
     - *E* + 10
     - *E* + 12
     - *E* + 13
   * - Loop correction, bins 2 and 3
     - *E* + 11
     - *E* + 13
     - *E* + 14

A written phase P and frequency word of bin *b* apply at the frame start after
the write. Let F be the bin's word after that frame start and f the word before
it. With a phase write the partitions load θ = P + 4F, and with a frequency
write alone they load the running θ plus 4(F - f). Both make θ equal the phase of an NCO that took P and F at edge *E* + 1.
A write taken at edge *E* + 1 itself applies at the following frame start.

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
electrode while a lane takes a sample of it, and from the end of a burst until
that burst's read-modify-write has read, so two accesses to one address never
interleave. A burst whose samples pause does not hold back the dump of its
electrode, because the burst belongs to the next window. Every electrode is
thus dumped exactly once per close, within one sweep of it, whatever the lanes
do.

The three accumulator macros take one access per cycle. A read-modify-write
reads in cycle *r*, adds in cycle *r* + 2 when the read data is back, and
writes in cycle *r* + 3. A sweeper dump reads and writes zero in the same way.
Each cycle goes first to the write of the access that read three cycles
earlier, then to lane 0, lane 1 and the sweeper in that order. A kept burst
presented in cycle *t* therefore reads in one of the cycles *t* + 1 to *t* + 5,
and its write is done before the lane's next event can read, so no burst is
lost at full rate on both lanes. The lanes then use half of the cycles, which
leaves the sweeper room for 64 dumps in one sweep.

The fresh bits of a lane are set at the edge that ends the read cycle of its
last burst of the window, so that burst's own read-modify-write still belongs
to the closing window. If the last burst was dropped, they are set at the edge
after the one that takes its event. When a lane's close and the dump of one of
its electrodes fall on the same edge, the electrode stays fresh.

A close takes effect only when the lane's close before it is done: none of the
lane's electrodes is fresh, and the report of those dumps has been sent or
discarded. Until then the close waits, and it takes effect in the first cycle
after both hold, at most 25 cycles after the last of those dumps reads. That is
at most one sweep and 25 cycles after the close before it took effect. Bursts
go on while a close waits, and a kept burst adds to its electrode's total,
which then goes into the waiting close's dump. A close that comes while another
close of the lane waits joins it, so the windows of both are dumped and
reported as one. A close would wait only if a window were shorter than its
dumps and report. A lane counts its windows in slots, one for each burst of the
sweep (see "Lanes and bursts"), so a window of whole bursts holds W sweeps of
samples, at least 128 slots with one lane (64 with two), which take longer
than the at most one sweep and 25 cycles that its dumps and report take.
A split can end a slot at any sample, so only a window made of short bursts
can make a close wait: a storm of two-sample bursts does (128 slots in 256
cycles at W = 2 with one lane), and the top bench's ``pair_storm`` sees one
frame every 256 cycles through it. The wait and its join were not otherwise
exercised by a test.

Reset and the end of a BIST run set every fresh bit and the discard flag, and
cancel a waiting close. The
first dump after them clears the SRAMs and sends no report, and its window is
marked restart on ``trk_restart``. That dump carries what the SRAMs held before,
so window 0, the first window of bursts after the reset or BIST, is itself
dumped and reported as usual.

Window close
------------

For each dumped electrode, the close pipeline reads the baselines (two 64x64
SRAMs, eight 16-bit values in the ``BASE_DATA`` order, 128 bits) and forms, for
each bin,

    d\ :sub:`I` = sat24(I - (base\ :sub:`I` << 8)),  d\ :sub:`Q` = sat24(Q - (base\ :sub:`Q` << 8))

    mag = max(\|d\ :sub:`I`\|, \|d\ :sub:`Q`\|) + ((3 * min(\|d\ :sub:`I`\|, \|d\ :sub:`Q`\|)) >> 3)

as a 24-bit unsigned value. It keeps the four largest magnitudes of each bin,
ties going to the lower electrode index. After 64 dumps it sends the report (16
beats), or sends nothing for the dumps that clear the discard flag. A close
waits for the report of the close before it (see "Accumulators"), so the dumps
of one window never meet the report of another.

The close pipeline takes one dump per cycle. The first beat of a report is on
the ``rpt_`` ports nine cycles after the read of the window's last dump, and
the other 15 follow in consecutive cycles. Rank 0 of each bin becomes the
latest completed report for the tracked sums in the cycle of beat 15.

A baseline commit is taken only in a cycle that follows one with no fresh
electrode, no window close and no waiting close, so it never meets the
baseline read of a dump. It therefore waits from a lane's window close until
the last dump of that window has read its baselines, which is at most one
sweep, and while BIST runs. A close that waits adds its wait.

Tracked sums
------------

For each bin the partition keeps the I and Q window sums of one tracked
electrode in registers, with the same saturating arithmetic as the
accumulators, so that they equal that electrode's dumped totals. The tracked
electrode of bin *b* is rank 0 of bin *b* in the latest completed report,
latched at the first lane close of the window before, and both lanes use it,
so it never changes inside a window and is the same on both lanes. Before the
first report after a reset or a BIST run it is electrode 0. Window *n*
therefore tracks rank 0 of the report of window *n* - 2. Only the lane that
owns the tracked electrode adds to a bin's sums, with the *c* of each of its
kept bursts.

When both lanes have closed window *n*, the partition presents the sums with
``trk_valid``, seven registers after the lane input register: ``trk_valid`` is
high in cycle *n*\ :sub:`last` + 7, where *n*\ :sub:`last` is the edge at which
the later lane closed the window: the edge that ends the window's last burst
(see "Lanes and bursts"), which takes the burst's last sample, or for a
partial or bad burst the sample which decides it. The last two of these
registers form each bin's tracked magnitude, max(\|I\|, \|Q\|) + ((3 *
min(\|I\|, \|Q\|)) >> 3) of the tracked sums, on ``trk_magnitude``, so that
the top compares magnitudes without computing them. Every ``trk_`` output
holds its value until the next ``trk_valid``. ``trk_restart`` is set for the
first window after a reset or a BIST run and for a window whose length code
differs from that of the window before. A BIST start taken at edge
*n*\ :sub:`last` + 4 or earlier clears both banks before the output register
reads them, so that window is not sent. From edge *n*\ :sub:`last` + 5 on it is.

The sums are kept in two banks that alternate by window, so that the earlier
lane can accumulate window *n* + 1 while window *n* waits for the later lane.
Each lane counts its own windows from reset or BIST, and the lanes are paired
by that count. Both lanes must therefore carry the sweep, which they do even
when bursts are dropped or carry wrong indices, because windows are counted in
slots. A lane that takes the
last sample of window *n* + 1 before, or at most two edges after, the edge at
which the other lane took the last sample of window *n* takes over the bank of
window *n*, whose tracked vectors are then never sent. An idle lane thus
stops ``trk_valid``, and when it resumes its windows are paired with the other
lane's by their count modulo four.

Tracking loop
-------------

The *window event* is the edge at which the top's pair registers have taken
bins 0 and 1 of window *n* from all four partitions. Each partition's
``trk_valid`` is registered over its pins, and the vector is read from the
pins in the next two cycles, bins 0 and 1 first, so that half of it runs along
the strip in each. For each bin the top selects the
partition with the largest ``trk_magnitude``, ties to the lower partition. A CORDIC in vectoring mode (12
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

where f takes the integrator after its update.

The update of bin *b* is applied only when its enable bit is set, the tracked
magnitudes of windows *n* - 1 and *n* both exceed ``LOOP_THRESHOLD``, the
selected partition and electrode are the same in both, and neither window is
marked restart or started before an oscillator write of bin *b* took effect.
Each window's tracked magnitude is compared with ``LOOP_THRESHOLD`` once, at
edge *E* + 2 for bins 0 and 1 and *E* + 3 for bins 2 and 3, and the result
stands when the window serves as window *n* - 1, so a threshold write between
the two windows does not change it. Windows *n* - 1 and *n* are neighbours:
a window that a BIST start or end drops leaves the window after it without a
window *n* - 1, so that window gets no update. The window code *w* is that of partition 0, and a window whose four codes
differ is marked restart. The corrected word goes to the NCO bank and to the
four partitions in the same cycle. Bins 2 and 3 run one cycle behind bins 0
and 1 from the pair registers on. The loop latency, from the cycle in which
the last sample of the window on the latest lane is at the ports to the first
cycle in which every partition's oscillator register holds the corrected word,
is 21 cycles for bins 0 and 1 and 22 for bins 2 and 3. With *E* = *n* + 8 the
edges are (bins 2 and 3 one edge later from *n* + 9 on):

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Register
   * - *n* + 5, *n* + 6
     - Partition: the two magnitude stages, the second of them the ``trk_`` output register
   * - *n* + 7
     - Top port register of ``trk_valid`` over each partition's pins
   * - *n* + 8
     - Pair registers, bins 0 and 1, the window event *E*
   * - *n* + 9
     - Selected vector, negated when I < 0 (pair registers of bins 2 and 3)
   * - *n* + 10 to *n* + 15
     - CORDIC, two iterations a cycle in one stage used six times
   * - *n* + 16
     - Phase advance, error scaling and shifts, update conditions
   * - *n* + 17
     - Integrator and the NCO bank's frequency word
   * - *n* + 18
     - Repeater register of each partition (``osc_load_freq``)
   * - *n* + 19, *n* + 20
     - Partition input register and oscillator register

The selection reads the pair registers of bins 0 and 1 only in the cycle after
the window event, and those of bins 2 and 3 in the cycle after that. The
result writer files each report beat under the window of the
latest window event. A partition's first report beat of a window comes at
least ``LANE_ELECTRODES`` cycles after its own ``trk_valid`` of that window (64
with one lane, 32 with two), because the dumps of the later lane's electrodes
follow that lane's close at one a cycle. The four partitions must therefore
close each window within ``LANE_ELECTRODES`` - 2 cycles of one another, so that
every report of window *n* reaches the top after the window event of window
*n*. A BIST start or end drops a window that is only partly in, and with it
the vectors of that window that arrive in the ``LANE_ELECTRODES`` - 1 cycles
after it.

The top counts window events modulo four from a reset and from the end of the
partitions' BIST run, where the partitions' window index starts at 0. A window
that the top's BIST end drops is counted too, since every partition closed it.
A ``WINDOW`` write goes to the partitions tagged with the window two after the
latest window event, or with window 1 when no event has come since the restart.
The first window with the new length is therefore the third after the latest
window event (window 2 after a restart), and it is the same in every
partition. The write reaches every partition before that partition closes the
tagged window. The window event of window *n* comes after every partition has
closed window *n*, and the earliest partition closes window *n* + 2 no sooner
than two windows less 62 cycles later, which is 1,986 cycles at W = 2. A write
waits at most for the baseline commit ahead of it, which is one sweep (512
cycles).

The top input registers serve the partitions in pairs (0 and 1, 2 and 3),
so that only two vectors run along the top strip to the selection. At each
``trk_valid`` a pair's register keeps, for each bin, the stronger of the
arriving vector and the one that it holds, ties to the lower partition. A
held vector counts only while its partition has been taken in the current
window, so a vector from an earlier window never wins. The selection then
takes the stronger pair, ties to pair 0, which gives the strongest partition
with ties to the lowest. If one partition gives two vectors before the
window event, which the constraint above rules out, its second vector is
compared with the pair's winner, which can be its own first vector.

Frames are counted from reset and from the end of the top's BIST run, F
windows a frame, the first frame beginning with the first window. F is taken
from ``WINDOW`` at reset, at the end of BIST and at each frame boundary, for
the frame that follows. A frame start is the window event of the last window of
a frame, after which the next frame's windows run. There the NCO bank applies
pending oscillator writes, loads each written bin's integrator with the bin's
new word (the current word when only the phase was written), and sends
frequency words and phases to every partition with ``osc_load_frame``. The loop
update of that window is cancelled for the written bins, and the next window is
marked, since it started before the new words reached the partitions. The first
update after a write therefore comes three windows after it. Word 17 of the
result frame shows both the window of that frame start and the next one as
following an oscillator write (bit 26), and the update conditions as not met
(bit 17) for them and for the window after.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Use
   * - ``clk_smp``
     - 6.5104 ns
     - Every partition register and the top's datapath, registers, result buffer (both ports)
       and frame reader
   * - ``clk_sys``
     - 10.4167 ns
     - MCU link: receive decoder, transmit packetizer and the ``clk_sys`` sides of the crossing
       FIFOs. Asynchronous to ``clk_smp``
   * - ``tck``
     - 40 ns
     - TAP, and every scan flop in scan shift and capture

In test mode (``test_mode`` = 1) a clock mux at the root of the ``clk_smp`` and
``clk_sys`` trees selects ``tck``, so every tree carries ``tck``. The three modes
are signed off separately.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Case analysis
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - Every path at speed. Crossings between ``clk_smp``, ``clk_sys`` and ``tck`` keep a bound
       of one ``clk_smp`` period and are no hold paths
   * - ``shift``
     - ``test_mode`` = 1
     - Every flop on ``tck`` at 40 ns. ``scan_en`` is left free, so shift paths and capture paths
       (``scan_en`` = 0) are both timed, including capture between the ``clk_smp`` and
       ``clk_sys`` trees, for setup and hold
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_smp`` at speed with the macros' BIST ports and the result buffer's port B read
       paths

Setup uncertainty is 0.2 ns on ``clk_smp`` and 0.3 ns on ``clk_sys`` and
``tck``. Hold uncertainty is 50 ps on every clock. Timing is signed off at the
slow corner (1.08 V, 125 C) with 5% on-chip variation, and hold also at the
fast corner.

Resets
------

``smp_rst_n``, ``sys_rst_n`` and ``tap_trst_n`` are asserted asynchronously and
released through a synchronizer in their own domain (``RESET_SYNC_STAGES`` = 2).
Each partition synchronizes the top's ``clk_smp`` reset again. In test mode the
synchronizers are bypassed, so the reset pins control the scan flops. The
effect of each reset alone and its minimum length are given in the interface
document. While a domain is in reset, no port behind it accepts a transfer:
``mcu_rx_ready`` is low, the lanes' samples are ignored and ``cfg_ready`` is low.

Memory BIST
-----------

March C+ (14N) runs on all 24 macros through their BIST ports: w0, up (r0, w1,
r1), up (r1, w0, r0), down (r0, w1, r1), down (r1, w0, r0), r0, with solid
backgrounds of zeros and ones. This follows the algorithm of "Design of an SRAM
Test System Based on a Single-Chip Microcomputer" (Electronic Production, 2023,
No. 16), section 1. Each partition runs its five macros in parallel, and the top
runs its four macros on port A and then on port B. Read data is compared
against the background in a register beside each macro, and only a sticky fail
bit per macro travels to the BIST control.

A run starts from the TAP's ``BIST_CTRL`` instruction or from a BIST packet.
A start from the TAP acts at once, whatever the MCU link is doing. A BIST
packet starts the run when the command executor reaches it, after the commands
ahead of it, and a read ahead of it waits until its reply has entered the
transmit FIFO behind any frame being sent. The lanes' samples are dropped
and counted while it runs. A frame being sent is completed with filler words,
and every other buffered frame is discarded and counted. When every engine has
finished, done and the 24 fail bits are reported in ``STATUS`` and
``BIST_FAIL`` and in the TAP's ``BIST_STATUS`` register. The end of a run sets
every fresh bit and the discard flag, as a reset does.

A partition's engine first waits until the accumulator accesses still under
way have written back, the bursts handed to the accumulators and the sweeper
dumps alike, and then switches its five macros to the BIST ports. With no
access under way, the run ends (``bist_busy`` falls) 907 cycles after the edge
at which its start is taken. An access under way delays the switch and the end
until its write is done, by at most 7 cycles (914 in all). The result
buffer's run, port A and then port B of its four macros, ends 7,180 cycles
after that edge. The partitions close windows again long before then. Those
windows make frames that are discarded and counted in ``LINK_DROP`` [23:16],
and their frame starts apply pending oscillator writes.
A window whose last dump was read before the switch still sends its report
during the run, and a window with dumps still to come sends none.
March C+ ends with zeros in every macro, so the baselines read as zero until
you load them again. In test mode the partition holds every macro enable low,
because scan shift scrambles the wrapper's record of the port select that its
guard depends on.

Scan
----

Every flop is a mux-D scan flop except the synchronizers' first stages and the
TAP, which stay plain flops. A synchronizer's first stage must not capture scan
data, and the TAP must keep working while the chains shift, because it runs on
the same ``tck``. Clock gates are the kit's test-enabled gate behind the
``prx_clock_gate`` wrapper, with the test enable held high in test mode. The
top has eight chains at ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 2\ *p*
and 2\ *p* + 1 pass through partition *p*, whose two chains are balanced within
10%, and are completed by the top's own flops. No chain ends on a
synchronizer's first stage. The chains are stitched by location after detailed
placement, and the placement is legalized again.

Because every clock gate is open in test mode, a register that holds between
its loads in functional mode loads in every cycle. A lane's burst sums then
also take in the samples of cycles without ``valid``, and the ``trk_`` output
registers load in every cycle. The function described above holds in
functional mode only.

To shift, you hold ``test_mode`` and ``scan_en`` at 1 and every reset pin
high, because in test mode the reset pins reach the flops' resets directly.
The top then shifts on ``tck`` and a partition on its ``clk_smp`` pin. A chain
of *L* flops shows at its ``scan_out`` after rising edge *n* + *L* - 1 of the
scan clock the bit that its ``scan_in`` held at edge *n*. The stitch stage
records each chain's length with its first and last flop.

Changing test_mode
~~~~~~~~~~~~~~~~~~

``test_mode`` is not synchronized anywhere. It selects directly at these
places:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Place
     - ``test_mode`` = 0
     - ``test_mode`` = 1
   * - Clock muxes at the roots of the ``clk_smp`` tree (the partitions'
       clocks included) and the ``clk_sys`` tree
     - ``clk_smp`` and ``clk_sys``
     - ``tck``
   * - Output of each reset synchronizer, the top's three and one in each
       partition
     - The synchronizer's second stage
     - The synchronizer's input, which is the reset pin (for a partition, the
       top's ``clk_smp`` reset)
   * - Reset of each side of the two crossing FIFOs
     - The other domain's reset pin through a two-stage synchronizer, which
       this side's own reset clears
     - This side's own domain reset
   * - Test enable of every clock gate
     - ``scan_en``
     - 1
   * - Memory enables of the partitions' macros
     - As the partition drives them
     - Held low

A change of ``test_mode`` therefore moves a register's clock source and its
reset source at the same moment. If a reset pin is high while ``test_mode``
moves, the reset of every register behind it switches between the pin and a
synchronizer stage. At the exit that stage is a scan flop that holds whatever
the chains left in it, so the reset can assert or release just as the clock
mux switches. At the entry the pin and the stage are both high, and the
switch can still give a short pulse on the reset net. Synthesis warns of this
race at about 200 registers, the synchronizers' and the crossing FIFOs' among
them. If a clock runs while ``test_mode`` moves, its mux, which is a plain mux
cell and not a glitch-free switch, can put a short pulse or an extra edge on
the whole tree.

Both hazards are avoided by holding every reset and every clock while
``test_mode`` moves. With ``smp_rst_n``, ``sys_rst_n`` and ``tap_trst_n`` low,
both stages of every reset synchronizer and both crossing synchronizers are
cleared, so each reset mux has 0 on both inputs and every register's reset
stays asserted. With ``clk_smp``, ``clk_sys`` and ``tck`` stopped low, both
inputs of each clock mux are low, so the switch makes no edge, and every clock
gate takes its new test enable while its clock is low. ``scan_en`` is 0 at
both changes. You enter test mode as follows:

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Before the next step
   * - 1
     - Assert ``smp_rst_n``, ``sys_rst_n`` and ``tap_trst_n``, in any order
     - Nothing. Every reset acts at once, without a clock edge
   * - 2
     - Stop ``clk_smp``, ``clk_sys`` and ``tck`` low, each at the end of a whole cycle
     - One ``tck`` period (40 ns) with no edge on any of them
   * - 3
     - Raise ``test_mode``, with ``scan_en`` at 0
     - One ``tck`` period
   * - 4
     - Release the three resets, with ``tck`` still low. Each pin now drives its registers'
       resets directly
     - One ``tck`` period
   * - 5
     - Raise ``scan_en``
     - At least half a ``tck`` period, then shift and capture on ``tck``

In test mode the reset pins are timed on ``tck`` like the other test inputs,
so a test may move them between the edges of ``tck``. You leave test mode as
follows:

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Step
     - Action
     - Before the next step
   * - 1
     - Stop ``tck`` low after the last shift or capture cycle, and drive ``scan_en`` to 0
     - One ``tck`` period
   * - 2
     - Assert the three resets. They clear every register with a reset at once, the
       synchronizers' stages included
     - One ``tck`` period
   * - 3
     - Drop ``test_mode``
     - One ``tck`` period
   * - 4
     - Start ``clk_smp``, ``clk_sys`` and ``tck``
     -
   * - 5
     - Hold the resets for at least their minimum lengths with the clocks running: 4
       ``clk_sys`` cycles for ``smp_rst_n`` and ``sys_rst_n``, 1 ``tck`` cycle for
       ``tap_trst_n``
     -
   * - 6
     - Release the resets, in any order
     - The block leaves reset as after power-up (Interface, "Resets")

The steps without a running clock are one ``tck`` period apart, so that
``test_mode`` and the resets have settled through their buffer trees before
the next step. Verification takes the rule that no clock pin rises and no reset
pin moves within half a ``tck`` period before or after a change of
``test_mode``. After the exit every register with a reset holds its reset
value. Registers without a reset and every SRAM word hold whatever the test
left, as at power-up, so you load the oscillators and the baselines again
before the lanes start. No functional state is kept across a test.

The own netlist check ``make mode-sim-prx_top`` runs this sequence on the
final top netlist with a full scan load and a capture, and ``make
test-mode-sim`` shows it failing when ``test_mode`` moves with the resets
released or with the clocks running. The cells have no delays there, so the
check holds the order of the steps at the registers' clock and reset pins and
cannot show a pulse that a cell makes.

Floorplan and clocking
----------------------

The block is a die about twice as wide as tall. The four partitions stand in a
row along its south edge, ``u_part0`` at the west, and the top's own logic and
result buffer fill the strip north of them. The edges follow the data flow.
The AFE lanes and the finger-touch bus enter at the south edge, the bus leaves
at the north edge, and the MCU link, the test ports, ``clk_sys``, ``tck`` and
the resets are on the east edge. The partition floorplan and top-level
floorplan documents give the detail and the scripts that build it.

Partition
~~~~~~~~~

A partition is a tall block, 907.68 um wide and 1447.74 um high as frozen (see
`RTL freeze`_), with a core 1.60 times as high as it is wide. Its five 64x64
macros stand as columns in the middle, turned R90 or R270 so that the pin edges
of each pair face a channel of standard cells 34.18 um wide. The two baseline
macros form one pair and two accumulator macros the other, and the read-data
capture registers and the write-data drivers stand in their channels. The third
accumulator macro stands alone with its pins towards the east band. The lanes,
the oscillators and the mixers fill the south band, and the window-close logic
and the port registers to the top fill the north band. Because a macro
obstructs Metal1 to Metal4, vertical traffic runs in the channels, and Metal5
is the only layer that crosses a column (Partition floorplan, "Outline" and
"Macro columns").

The lane pins stand on the south edge, grouped by lane, and every other pin on
the north edge towards the top logic that it talks to (Partition floorplan,
"Pins"). The partition's grid is Metal1 rails under TopMetal1 straps of 4.4 um
over its full height, a VDD strap every 36 um with its VSS strap 6.65 um east
of it. These straps are the partition's supply pins. The strap pitch also fixes
the column positions, so that a VDD strap lies over every macro's array supply
pins. Metal5 carries no straps, to keep it for the signals that cross the
columns (Partition floorplan, "Power grid").

Top level
~~~~~~~~~

The top's die is 3826.56 um by 2003.40 um as frozen for release 2.0 (see
`RTL freeze`_ and `Narrow outline`_). The
partitions stand R0 four rows above the south band, with plain channels of 38.4
um between them. The channels hold no rows. Each carries about 65 bits of the
finger-touch bus on Metal2 and Metal4 and a pair of 14 um TopMetal1 supply
straps. The four two-port result-buffer macros (702.83 um by 136.97 um) stand
R0 along the north edge with their pins facing south, two on each side of a
central gap of 300 um. The gap holds the ``ftb_out`` pins and the bus's second
register stage, and the first stage stands in the strip just north of the
channel that its bit crosses (Top-level floorplan, "Macros", "Pins" and
"Placement").

The NCO bank and the tracking loop belong at the centre of the strip, at about
the same distance from every partition, and the MCU link, the crossing FIFOs,
the TAP and the BIST control at its east end. The partitions' port budgets
assume these places (Constraints, "Partition port budgets").

Supply grid
~~~~~~~~~~~

VDD and VSS each enter at six TopMetal2 taps, at 20, 50 and 80% of the north
and south edges, VDD to the west of each point and VSS to the east. They are
the top's only supply pins, and the integration notes list them ("Supply
taps"). Bands of 30.24 um along the north and south edges belong to the top and
hold a ring whose TopMetal2 sides are the trunks, VSS outside and VDD inside.
The outer trunk is broken at each VDD tap, whose stub passes through to the
inner trunk, so every tap of both nets reaches the grid. TopMetal2 straps of 24
um cross the whole die, a VDD and a VSS strap in every 60.32 um, and join each
partition's TopMetal1 straps through TopVia2. TopMetal1 straps cover the strip
and the channels. The side margins of 10.08 um hold none, and the ring's
11.5 um TopMetal1 sides in the edge bands carry their share (release 1.2's
frozen outline kept a strap pair in each 50.4 um margin). Stubs from the partitions' straps reach the
south trunks, so that the partition row is fed from both ends (Top-level
floorplan, "Power grid" and "Supply taps").

Every TopMetal2 line wider than 5 um keeps 5 um from its neighbours where they
run side by side for over 50 um, as the kit's rule TM2.bR asks, in the trunks
and straps as well.

Clock trees
~~~~~~~~~~~

``clk_smp`` enters at the centre of the north edge, close to the loop logic
and at about the same distance from the four partitions. ``clk_sys`` and
``tck`` enter at the east edge. A clock mux (``prx_clock_mux``) stands at the
root of the ``clk_smp`` tree and of the ``clk_sys`` tree and selects ``tck`` in
test mode, so each tree serves both modes and only the mux stands ahead of it.
Each clock net has at most eight sinks, the kit's fanout limit.

The trees are balanced across the levels. Each partition builds its own tree
from its ``clk_smp`` pin, and the top's tree reaches each partition's clock pin
earlier than the top's own registers by that partition's insertion delay, as
its timing view gives it. Registers on both sides of a partition boundary
therefore see the same mean clock arrival. The SRAM clock pins hang on the
register tree, each beside a leaf buffer of the registers around it, because
a macro on a tree of its own arrives apart from the registers that capture its
read data.

Port budgets count from the mean clock arrival at the level's registers, so
the insertion delay of a balanced tree does not reduce them. In exchange,
every register on a port path must lie within 2% of the period or 300 ps of
that mean. The flat timing of the assembled layout, each level with its own
netlist and parasitics, is the check that the levels fit together. On that
layout the mean arrival at each partition's registers must lie within 2% of
the period of the mean at the top's registers, the bound of the port
registers, because the port budgets of both levels count from their own
means.

Sizes and margins
-----------------

The main sizes follow from the cell counts of synthesis, the macros, the
utilization targets and the limits. A figure measured on a layout names its
run in the run records, and a figure that rests on an abstract, a wire
estimate or a vectorless power analysis is marked as an estimate.

Cells
~~~~~

Cells are counted after synthesis, without buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 15 15

   * - Level
     - ``LANES``
     - Run
     - Cells
     - Plan
   * - ``prx_part``
     - 2
     - trial-synth-1
     - 36,122
     - 26,000
   * - ``prx_part``
     - 1
     - trial-synth-1
     - 27,684
     - 26,000
   * - ``prx_part``
     - 1
     - partition-place-1
     - 30,182
     - 26,000
   * - ``prx_top``, partitions as black boxes
     - 2
     - trial-synth-2
     - 66,205
     - 20,000
   * - ``prx_top``, partitions as black boxes
     - 1
     - top placement
     - 32,787
     - 20,000

One lane comes nearest the planned partition, so ``LANES`` is 1. With the
netlists of the last two rows the block holds 4 x 30,182 + 32,787 = 153,515
cells against the planned 124,000, the partition 16% and the top 64% over its
plan. No function is cut and nothing is added to reach the plan.

Areas and utilization
~~~~~~~~~~~~~~~~~~~~~

The partition's core holds its cells, with every flop counted as the scan flop
that replaces it, and its five macros at the target of 62%:

    (565,730 + 252,446) um² / 0.62 = 1,319,639 um²

At a height of 1.60 times the width, rounded up to whole sites and rows, the
core is 908.64 um by 1455.30 um (1,322,344 um²), which the netlist fills to
61.9%. After placement the cells and macros take 849,131 um², 64.2% of the
core (run partition-place-1).

The utilization targets are met when the final layout lies within 1.5 points
of its target: 60.5% to 63.5% in a partition, and 58.5% to 61.5% in the top's
free area. Fill cells do not count, and the SRAM macros count as used area. The
floorplan checks and the own utilization check judge the detailed-routed
layout against these bands and report the placed figure beside it.

The partition misses its band. The outline above was sized for 62% of the
netlist, and the clock tree, the repairs and the diodes add about four points
after placement, so the routed partition uses about 66% of its core. A core
large enough for 63.5% routed would be about 4% larger, which misses the
partition's die-area goal and widens the top's outline, whose width the
partition row sets. The miss stands in ``signoff/pending`` (row
``prx_part-utilization``) with its figure.

The top's core holds the four partitions and its free area. The free area
holds the top's own cells, with 10% added for port buffers and repair, and the
result buffer at the target of 60%:

    *A*\ :sub:`core` = 4 *A*\ :sub:`part` + (1.10 *A*\ :sub:`cells` + *A*\ :sub:`SRAM`) / 0.60

On the trial layout the cells take 703,902 um² and the result buffer
385,067 um², so the free area must be 1,932,265 um². A die twice as wide as
tall would then have a core about 3787 um wide. The partition row needs more, four
partitions of 896.64 um, three channels of 38.4 um and two side margins of
50 um for the wide straps (3801.76 um), so the core is widened to
3802.56 um by 1855.98 um and the die, with its bands, is 3863.04 um by
1916.46 um (2.016 to 1). Its free area of 1,932,855 um² is 56.3% used after
synthesis and 60.8% after placement (the top placement run, whose record is
"Top placement").

That trial placed an earlier, smaller placement of the partition. The
partition of run partition-place-1 is 918.24 um wide, and its row needs a core
of 3888.16 um, so the top's outline grows when it is placed with that
partition. The outline is fixed at RTL freeze (see `RTL freeze`_).

The partition's height of 1.60 times its width comes from the top's outline
(Partition floorplan, "Outline").

The channels between partitions are 38.4 um, within the limit of 40 um. They
hold the pair of 14 um TopMetal1 straps, 2.4 um apart, with 4 um of clearance
to each partition.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 14e46eb (the pair selection of the tracking
loop), together with the outline below. From freeze on, a change to ``rtl/``
needs a reason from a report, a review or a failing test, which its commit
names. One architecture change came after freeze: the tracked vectors and the
oscillator words cross the strip two bins a cycle, and each partition's
``trk_valid`` is registered over its pins ("Tracking loop", "Local
oscillators"). Its reasons are the top's utilization miss below, which the
wiring across the strip sets, and the setup miss of sign-off run top-full-3,
whose worst path ran from ``trk_valid`` across the strip to the pair
selection. It adds one cycle to the loop for bins 0 and 1 and two for bins 2
and 3.

Release 2.1 changes the RTL for five faults that tests at the ports of
``prx_top`` showed, each with a testbench run that failed before the change
(``storm``, ``pause``, ``window_skew``, ``wrong_index`` and ``frame_cut``),
and for a sixth read from the RTL, the crossing FIFOs' memory writes under
reset: the held sample of the
burst framing ("Lanes and bursts"), the waiting close and the sweeper's busy
list ("Accumulators"), the tagged ``WINDOW`` write ("Tracking loop"), the frame
cut counted from the transmit side and the FIFOs' write enable (interface,
"Registers" and "Resets"). Both levels were laid out again on the outlines
below, with no other change to the floorplan.

Release 2.2 changes the RTL for one more fault that tests at the ports of
``prx_top`` showed: wrong samples that made extra burst ends moved a
partition's windows for good. A lane now counts its windows in slots of eight
samples, and a first sample that repeats the burst before is that burst's
overflow ("Lanes and bursts"). The partition bench's ``wrong_pattern`` run
and the top bench's ``wrong_lane`` run failed before the change and pass
after it. Both levels were laid out again on the same outlines.

Release 2.3 changes the burst framing and the slot count of the lanes ("Lanes
and bursts") for lost and wrong samples that still moved a partition's
windows: a burst of which one sample arrives, and two wrong samples of one
index at a burst's edge. The top bench's ``lone_lane`` and ``edge_lane`` tests
failed before the change and pass after it. Both levels were laid out again
on the same outlines.

Release 2.4 changes the slot count of the lanes ("Lanes and bursts") for
patterns that release 2.3 counted one slot off: two short bursts in a row,
three wrong samples of one index inside a burst, and a storm of two-sample
bursts. The top bench's ``short_pairs``, ``three_wrong`` and ``pair_storm``
tests failed before the change and pass after it. Both levels were laid out
again on the same outlines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen value
   * - Top die
     - 3907.20 um by 2003.40 um, 1.95 to 1
   * - Top core
     - 3846.72 um by 1942.92 um, a band of 30.24 um inside the die
   * - Top free area (core less the partitions)
     - 2,217,531 um²
   * - Partition
     - 907.68 um by 1447.74 um, four in a row 15.12 um above the south band,
       channels of 38.4 um
   * - Supply taps
     - twelve TopMetal2 pins of 20 um by 11.5 um, at the coordinates of the
       integration notes (Integration, "Supply taps")

This outline misses the top's utilization target. Its free area is 52.0%
used as placed (run top-route-8), against 60% within 1.5 points. The outline
that the floorplan derives for 60%, 3907.20 um by 1912.68 um, did not route
in three attempts (run records "Top outline at 60%" and "Top timing on the
trial outline"): with the result buffer in one row along the north edge, as
planned, the global route overflowed by 49,068 tracks on the placement; with
it in stacks at the strip's ends, by 2,117 tracks after the tree, and the
detailed route was stopped at 12,393 violations in its fourth pass; with the
stacks on the later flow's fences and layer settings, by 1,353 tracks, and
the detailed route stalled at 19,266 violations after five iterations. The
cause is the strip's height for the 1,140 to 1,720 nets that cross its
middle between the partitions, the loop logic and the result buffer. A fourth
attempt narrowed that wiring in the RTL (the change above) and tried an
outline within the die-area goal, 3907.20 um by 1927.80 um. Its best
floorplan, with the result buffer in stacks, still overflowed by 238 tracks
after the tree and missed setup by 1.32 ns at the global route (run record
"Top outline, fourth attempt"). The outline 90.72 um taller than the derived
one routes clean, so it is the one frozen, and the utilization target and the
die-area goal stay open in ``signoff/pending`` with these figures.

The outline was frozen again for release 2.0, after RTL freeze, for two
reasons: the side margins beside the partition row, 50.4 um each for one
strap pair, held no cell, and the frozen outline used only 57.18% of its
free area in its final layout (run release-6), under the band. Release 2.0
freezes the narrow outline below (see `Narrow outline`_): 3826.56 um by
2003.40 um, with its own taps and pins, so it is a new hand-off and does not
drop into release 1.2's slot. Release 1.2's outline stays buildable with
``make TOP_OUTLINE=frozen``.

Compact outline
~~~~~~~~~~~~~~~

A second outline, which ``make TOP_OUTLINE=compact`` selects, is laid out to
meet the die-area goal of at most 7,535,000 um². It is not yet frozen, and
the frozen outline above stays the default until the compact one signs off.
Its derivation no longer solves for an aspect ratio, because with narrow side
margins that solve comes out wider than the partition row and the die then
only grows.

The width comes from the partition row and two side margins of 10 um:

    4 x 907.68 um + 3 x 38.4 um + 2 x 10 um = 3765.92 um

rounded up to 7,846 sites, a core 3766.08 um wide and, with the bands of
30.24 um, a die 3826.56 um wide. The side margins hold no strap pair and no
row. The ring's 11.5 um TopMetal1 sides, which lie in the edge bands outside
the core, carry the current that the side straps carried, and the channels
keep their pairs.

The height comes from the cell area that the final layout holds,
*A*\ :sub:`final`, at 60% of the free area:

    *A*\ :sub:`core` = 4 *A*\ :sub:`part` + (*A*\ :sub:`final` + *A*\ :sub:`SRAM`) / 0.60

The synthesized area times 1.10 no longer stands in for *A*\ :sub:`final`,
since the tie cells and most buffers come after synthesis. With
*A*\ :sub:`final` at 803,000 um², the most that the band allows on the largest
die within the goal, the core would be 1921.5 um high and the die over the
goal, so the height is lowered to the goal and rounded down to whole rows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Compact value
   * - Top die
     - 3826.56 um by 1965.60 um (7,521,486 um², 1.95 to 1)
   * - Top core
     - 3766.08 um by 1905.12 um
   * - Top free area
     - 1,918,496 um²
   * - Side margins
     - 10.08 um, without straps
   * - Final standard cells for the band of 58.5% to 61.5%
     - 737,300 to 794,800 um²

In the compact outline each tie cell drives up to eight cell pins within
80 um, which the fanout limit of 8 allows, and no repair touches a tie net.
The result buffer stands in two stacks at the strip's ends, both macros of a
stack with their pins facing south, and each SRAM wrapper, with the gates
that feed its registers, is fenced on its macro's pin side: the upper one in
the gap of the stack, the lower one in the strip under it. The SRAMs' clock
buffers may hang on a net one level above the tree's leaves, so that the
SRAMs' clock pins arrive with their registers, and the global route is
redone from scratch after its repairs, with a second round of them. The figures of each run,
and why the outline is not yet frozen, are in the run record "Top outline,
fifth attempt".

Narrow outline
~~~~~~~~~~~~~~

Release 2.0's outline, which ``make TOP_OUTLINE=narrow`` selects, keeps the
compact outline's width and takes the height that 60% of the final cell area
gives. With the cell area that the layout needs, the die-area goal and the
utilization band cannot both be met: at 61.5% on the largest die within the
goal the final standard cells would have to come to about 795,000 um². The
goal therefore stays open, and this outline meets the utilization target on
the least die that keeps the frozen strip's height.

The width is the compact one: the partition row, two side margins of 10 um
without strap pairs, 7,846 sites and the bands, 3826.56 um. The ring's
TopMetal1 sides in the edge bands carry the side straps' current.

The height comes from the same relation as the compact outline's, with
*A*\ :sub:`final` measured rather than assumed. Release-6's final layout holds
882,994 um² of standard cells, fill aside. Each tie cell of this outline
drives up to eight cell pins that lie within 80 um on the legal placement,
which saved 29,321 um² on its placement (run top-r2-1), so
*A*\ :sub:`final` is 853,673 um². Later legalizations and repairs move some of
those pins, and the run record gives the final layout's largest span:

    *A*\ :sub:`core` = 5,256,339 + (853,673 + 385,067) / 0.60 = 7,320,906 um²

Over the core width of 3766.08 um, the partition row's 3765.92 um rounded up
to whole sites, that is 1943.91 um, 514.26 rows, which the floorplan rounds to
the nearest whole row (run release-7's floorplan report). The floorplan stage rounds only a
derived outline and writes every change that it makes into its report. A given
outline, such as the frozen one, is taken as it stands or stops the stage.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Narrow value
   * - Top die
     - 3826.56 um by 2003.40 um (7,666,130 um², 1.91 to 1)
   * - Top core
     - 3766.08 um by 1942.92 um (514 rows)
   * - Top free area
     - 2,060,854 um²
   * - Side margins
     - 10.08 um, without straps
   * - Final utilization expected
     - 60.1% of the free area
   * - Die-area goal
     - 1.74% over (7,535,000 um²)

The strip keeps the frozen outline's height and loses 80.64 um of width at
its ends, where the shared tie cells make up the area. Everything else is the
frozen outline's flow: the result buffer in its row along the north edge and
the released placement, clock-tree, route, ECO and finish settings. Three
settings differ, each for a failure of the first runs on this outline. The
paired result macros stand 40 um apart instead of 20 um, since the
finger-touch bus climbs through those gaps from its first stages above
channels 0 and 2, and at 20 um it overflowed Metal2 by one track on 9 gcell
edges after the tree (run top-r2-1). A net that a partition-input diode takes
over the fanout limit of 8 is split, since a reset net of eight loads came to
nine at ``u_part2``'s ``smp_rst_n`` (run top-r2-3). The ECO repairs in three
rounds instead of two, since two left setup at -0.229 ns on a path from the
TX FIFO's pointer to the writer's discard counter (run top-r2-3). The taps
also moved against the TopMetal1 straps, and at the 80% taps a VSS strap ended
1.07 um from the bridge over the outer trunk's break (run top-r2-2), so a
bridge now reaches over such a strap, on every outline.

SRAM read path
~~~~~~~~~~~~~~

A 64x64 macro's clock-to-output is 5.15 ns at the slow corner, 5.41 ns with
the late derate of 5%. Of the 6.51 ns period, less the setup uncertainty of
0.2 ns, this leaves 0.90 ns. The setup time of the capture register (about
0.3 ns for a scan flop) leaves about 0.6 ns for the wire and for the skew
between the macro's clock pin and the register. Every read-data pin is
therefore captured in a register beside it with no logic between, in the
wrapper and in placement. After placement the read paths kept +0.54 ns with
ideal clocks (run partition-place-1), which is what the clock tree may spend on
that skew. The result buffer's two-port macros have a clock-to-output of
5.25 ns (5.51 ns derated) and leave 0.80 ns, so their BIST compare stands
beside each macro too.

Tracking loop latency
~~~~~~~~~~~~~~~~~~~~~

The corrected frequency word must reach every partition's oscillator
registers within 24 cycles of the last sample of a window. The loop takes 22
cycles for bins 2 and 3 and 21 for bins 0 and 1 (see "Tracking loop"): seven
registers in the partition up to the ``trk_`` outputs, twelve or thirteen in
the top from its port register to the repeater register of the ``osc_`` path,
and two in the partition. That leaves 2 cycles (13.0 ns) spare. Each crossing
between the levels is a whole cycle from register to register, and both ends
stand by the partition's pins: the port register of ``trk_valid`` and the
pair registers that read the vector from the pins, and the repeater registers
of the ``osc_`` inputs.

The finger-touch bus is exactly two ``clk_smp`` cycles from port to port. Its
first stage stands north of its channel, about 1.5 mm of wire from its pin,
and its second stage by the ``ftb_out`` pins, so each of the three paths has a
cycle of its own.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the chip's delays outside the block, counted from
the mean clock arrival, with a ``sg13g2_buf_4`` driving every input and 20 fF
on every output (Integration notes, "Port budgets"). What is left inside is the
period less the budget and the setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Interface
     - Budget
     - Clock
     - Left inside
   * - AFE lanes in
     - 2.9 ns
     - ``clk_smp``
     - 3.41 ns
   * - Finger-touch bus in
     - 3.3 ns
     - ``clk_smp``
     - 3.01 ns
   * - Finger-touch bus out
     - 3.5 ns
     - ``clk_smp``
     - 2.81 ns
   * - MCU link in and out
     - 4.2 ns
     - ``clk_sys``
     - 5.92 ns
   * - Test ports in and out
     - 12 ns
     - ``tck``
     - 27.7 ns

The partition's budgets follow from the top's floorplan as shares of the
period, which the constraints derive (Constraints, "Partition port budgets").

Power, static drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is sized for this estimate of the peak power, from a vectorless
analysis of the placed trial netlists (``LANES`` = 1) at the slow corner with
an activity of 0.2 on every net:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Peak
     - Basis
   * - Partition
     - 95 mW
     - 81 mW placed (46 mW of it in the five SRAMs), and 14 mW allowed for its clock tree
   * - Top's own logic and result buffer
     - 101 mW
     - Placed, with its clock nets not yet buffered
   * - Block
     - 481 mW
     - Four partitions and the top

At 1.25 times peak this is 0.60 W, 0.56 A a rail at 1.08 V. The estimate
stands until the workload's own activity gives the power.

The static drop of the two levels adds, because a partition's grid hangs from
the top's at its TopMetal1 pins. The limit of 2% of 1.08 V at 1.25 times peak
power is therefore shared out, and the top takes the larger share because its
current runs from the edge taps into the middle of the partition row. A static
drop scales with the current, so at the workload's own power each share is
divided by 1.25. Sign-off reads the drop at the workload's own power.

The project's own check adds the levels at 1.25 times the workload's power.
The top's drop at its worst-fed partition, with every copy drawing the
partition's own workload power, is added to the worst drop inside the
partition, whose TopMetal1 straps are then taken as ideal feeds.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - At 1.25 times peak
     - At the workload's power
     - Drop at 1.25 times peak
   * - Partition
     - 0.75%
     - 0.6%
     - 8.1 mV
   * - Top
     - 1.25%
     - 1.0%
     - 13.5 mV
   * - Both
     - 2%
     - 1.6%
     - 21.6 mV

Current density must stay under 70% of the technology LEF's
DCCURRENTDENSITY on every supply wire and via, at 1.25 times peak power:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layer
     - LEF limit
     - 70%
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
   * - TopVia2
     - 10 mA a cut
     - 7 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
   * - Metal2 to Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um

On the placed top, with the twelve taps as the only sources and 0.59 W drawn
(an estimate, without clock trees), the drop at the partitions' supply pins
was 17.4 mV on VDD and 20.5 mV on VSS, against the top's 13.5 mV (top placement
run). The largest currents were 74 mA on a TopMetal2 trunk of 11.5 um, whose
limit is 129 mA, and 82 mA on a 14 um TopMetal1 channel strap, whose limit is
147 mA. The vertical path into the partition row limits the drop. The grid
was then sized for the share (Top-level floorplan, "Sizing"), and the
integration notes give the drop and current density of the routed block, the
partition's own drop included ("Static drop and current density").
