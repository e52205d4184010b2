Lost and wrong samples, release 2.3
===================================

Release 2.2 counted a lane's windows in slots of eight samples and moved a
slot boundary only at a pair of samples of a new index. Two patterns still
moved a partition's windows for good. A burst of which one sample arrives
makes no pair, so the next burst's pair was taken as a change within the
slot, which lost a slot: the partition closed each window 8 cycles later per
event. Two wrong samples of one index as samples 1-2, 2-3 or 7-8 of a burst
read as a burst of two samples, whose slot the take-back did not restore:
one slot more and 8 cycles earlier per pair. The framing's wrong-first-sample
rule also took a lone sample for a wrong sample of the next burst, which
then ended bad and was dropped although it came whole.

The tests
---------

The top bench gained ``lone_lane`` (28 bursts on partition 1's lane of which
one sample arrives, the sample position running through all eight) and
``edge_lane`` (27 bursts on partition 2's lane with two samples of one other
index as samples 1-2, 2-3 or 7-8), both in the run
``window_skew,frame_cut,wrong_lane,lone_lane,edge_lane,parked_lane``, since
the top bench holds the sign-off command's 12 runs. Every frame must hold one
window from all four partitions.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - RTL
     - Result
   * - b31-top-old
     - release 2.2 (99da6f9)
     - 16 of 17 items: the run stops in ``lone_lane`` at cycle 103579, frame 5
       holding sweeps 10 to 12 from partition 1 against 10 to 11 from the
       others
   * - b31-top-old-edge
     - release 2.2 (99da6f9)
     - ``edge_lane`` alone: stops at cycle 10790, frame 2 holding sweep 4
       alone from partition 2 against sweeps 4 to 5 from the others
   * - b31-top-new2
     - mended (0931b68)
     - 17 of 17; ``lone_lane`` 21 frames and ``edge_lane`` 19 frames, none
       mixing windows; tracking latency 22 cycles
   * - b31-part-new2
     - mended (0931b68)
     - 15 of 15; ``wrong_pattern`` over 84 sweeps with 68 broken bursts of
       seven kinds (below), 42 windows, every ``trk_valid`` within 4 cycles of
       a clean lane's
   * - b31-top-new4
     - mended (67556e5)
     - 17 of 17, with ``parked_lane`` (below): 11 frames, none mixing windows
   * - b31-top-mut102
     - mended, with the run-length wrap constant 15 made 14 in every
       partition
     - ``parked_lane`` stops at frame 5 (partition 3 a window late), and the
       bursts case fails at frame 0/2

The mend
--------

The slot count now works from the count of valid samples and the runs of one
index (specification, "Lanes and bursts"). Wrong indices keep the count of
samples, so a count of eight a slot follows the bursts while only indices
are wrong; lost samples shorten a burst, and the runs show its boundary
again: the eighth (and sixteenth) sample of a run is a whole burst's last and
ends a slot whatever the count, samples 9 to 15 of a run are not counted, and
the third sample of a run of another index than the slot's ends a short
burst's slot. These ends are exact but may come late, at the third or eighth
sample of the next burst, while a window's close must come with the framing's
end of a short burst, at the next burst's second sample. So where a run of
two follows samples of another index than the slot's first, the lane gives
the slot end at once, ahead of the count, and the count's next end stands for
it. Where the sample was wrong rather than lost, that early end falls inside
a burst that is dropped, so the close moves within it and no kept burst
changes window.

The framing drops the wrong-first-sample rule: a lone sample now ends as a
partial burst of its own at the next burst's second sample, and the next
burst is kept; a wrong first sample therefore counts as two dropped bursts.
Two wrong samples of other indices late in a burst (*k* 4 to 6) stay in it,
and where the pair that began a burst and the sample held after it closed
the burst before, the next sample starts the burst again, so that two wrong
samples at samples 6-7 or 7-8 that carry the next burst's index no longer
cost that burst.

The model over every pattern
----------------------------

``python3 model/slot_patterns.py`` (commit 67556e5 with this record's
script) runs the model's framing and slot count over 400 bursts with one
faulty burst in every 16, for each case of a pattern and each of 7 phases
against windows of 5 slots, and compares every window with a clean lane's.
Closes are in cycles of a full-rate lane that keeps its timing when samples
are lost. "Moving or losing a kept burst" counts the cases in which a burst
that the clean lane keeps went to another window or was dropped. Indices are
the burst's electrode plus 20, 1, -1 or 2 (other indices 20, 27 and 33 in the
runs of three). The tables below are that script's output.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Pattern
     - Cases
     - Drifting
     - Latest close
     - Earliest close
     - Moving or losing a kept burst
   * - burst of which 1 samples arrive
     - 8
     - 0
     - +2
     - +0
     - 0
   * - burst of which 2 samples arrive
     - 7
     - 0
     - +2
     - +0
     - 0
   * - burst of which 3 samples arrive
     - 6
     - 0
     - +2
     - +0
     - 0
   * - burst of which 4 samples arrive
     - 5
     - 0
     - +2
     - +0
     - 0
   * - burst of which 5 samples arrive
     - 4
     - 0
     - +2
     - +0
     - 0
   * - burst of which 6 samples arrive
     - 3
     - 0
     - +2
     - +0
     - 0
   * - burst of which 7 samples arrive
     - 2
     - 0
     - +2
     - +0
     - 0
   * - one wrong sample
     - 32
     - 0
     - +2
     - -5
     - 0
   * - two wrong in a row, samples 1-2
     - 16
     - 0
     - +2
     - -4
     - 0
   * - two wrong in a row, samples 2-3
     - 16
     - 0
     - +2
     - -5
     - 0
   * - two wrong in a row, samples 3-4
     - 16
     - 0
     - +2
     - -4
     - 0
   * - two wrong in a row, samples 4-5
     - 16
     - 0
     - +2
     - -3
     - 0
   * - two wrong in a row, samples 5-6
     - 16
     - 0
     - +0
     - -2
     - 0
   * - two wrong in a row, samples 6-7
     - 16
     - 0
     - +0
     - -1
     - 0
   * - two wrong in a row, samples 7-8
     - 16
     - 0
     - +0
     - -2
     - 0
   * - two wrong apart
     - 336
     - 0
     - +3
     - -5
     - 15
   * - three wrong in a row, other indices
     - 204
     - 0
     - +2
     - -3
     - 0
   * - three wrong in a row, one index
     - 6
     - 42
     - +0
     - -181
     - 6

The cases that move a kept burst are two wrong samples apart with one of them
the eighth and the other the first, or a third that carries the index of
the burst before: the framing's count then lags a sample and takes the next
burst's first sample as a wrong one, so that burst is dropped. Three wrong
samples of one index read as a short burst and add a slot. Both are listed
in the specification and the release notes. The second table draws faults at
random from the first table's patterns, 20 draws of 400 bursts each:

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 12 12 18

   * - Patterns drawn
     - Faulty bursts apart
     - Drifting draws of 20
     - Latest close
     - Earliest close
     - Windows with a kept burst moved or lost
   * - every pattern but three of one index
     - 1 to 1
     - 20
     - +37
     - -42
     - 21
   * - every pattern but three of one index
     - 2 to 8
     - 1
     - +9
     - -5
     - 48
   * - every pattern but three of one index
     - 9 to 16
     - 0
     - +3
     - -5
     - 14
   * - without two wrong apart
     - 1 to 1
     - 20
     - +86
     - -29
     - 19
   * - without two wrong apart
     - 2 to 8
     - 0
     - +2
     - -5
     - 0
   * - without two wrong apart
     - 9 to 16
     - 0
     - +2
     - -5
     - 0

Faults in neighbouring bursts (1 to 1) are not covered. A draw at 2 to 8
apart drifted once, where two wrong samples apart cost the burst after them
and a lone sample followed one burst later.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Level
     - Result
   * - trial31
     - prx_part
     - The mended RTL (0931b68's RTL) through release 2.2's flow. Synthesis
       4,938 registers (12 fewer). Clock tree -0.192 ns, global route
       -0.276 ns, ECO -0.390 ns before and -0.417 ns after three rounds,
       where the flow stops. The worst path, ``merge_dump[3]`` through the
       accumulator's 25-bit merge adder to ``store_sum[98]``: 4.0 ns of
       logic, 0.9 ns of buffers and 0.96 ns of wire over 1.44 mm for 0.38 mm
       of distance (the router's report of failing paths)
   * - t31e1
     - prx_part
     - trial31 with the ECO's area priced lower (area per period 20): -0.417
       ns after the rounds; dropped
   * - t31e2
     - prx_part
     - trial31 with the merge controls clocked two levels early: clock tree
       -0.083, global route +0.019 ns; the miss moved to the SRAM read data
       and the finish stage ended at -0.083 ns; dropped
   * - t31e3
     - both
     - The partition's setup repairs at placement, clock tree and global route
       allowed to swap pins and rebuild cones: clock tree +0.343, global route
       +0.318, ECO start +0.199, finish +0.283 ns. The top on that partition,
       with release 2.2's top flow: ECO -0.664 ns before, -0.052 ns after
       three rounds, finish -0.044 ns (a pair's magnitude across the strip
       into a CORDIC stage whose registers had no room for a later clock)
   * - t31e5
     - prx_top
     - t31e3 with the top ECO's setup repairs allowed to swap pins: -0.079,
       -0.025 and -0.009 ns after the rounds, finish +0.019 ns. Sign-off
       slack on this build: partition setup +0.284 ns, hold +0.039 ns; top
       setup +0.019 ns, hold +0.049 ns; equivalence passes at both levels
       with the rebuilt cones; ``make own-flat-timing`` passes (func fast
       hold +0.004 ns, shift fast hold +0.007 ns)

Mutants answered with tests
---------------------------

The top's mutants on the mended RTL (run top-func-13a, the files of 0931b68)
left two in the new slot count, both in one partition: 98, the slot's first
index rewritten with every sample, and 102, a constant of the run counter's
wrap. 102 was first read as the compare value (15 made 14, after which a run
never reaches sixteen and loses slots), and ``parked_lane`` (top bench,
67556e5) was written for it: three bursts in a row with one index on every
partition's lane 0, which that variant, applied to every partition, fails
(b31-top-mut102). The mutant itself is the value after the wrap (8 made 9:
a run of sixteen counts on from 10, not 9), which only moves the third slot
end of a longer run one sample earlier inside it; release-13 left it again.
98 gives slot ends ahead of the count that move a close only inside a
dropped burst. Neither shows at the top's ports, and both stay listed.

Release-13's partition mutants left 28 (the late pair's count with bit 0 held
at 1: three wrong samples late in a burst then cost one dropped burst more),
94 (the return rule without its *k* = 2 term: a wrong sample with the
previous burst's index ends its burst early) and 101 (no slot end ahead of
the count: a window whose last burst comes short closes with the next
burst). ``wrong_pattern`` (78c60c5) now reads ``DROP_LANE`` against the
reference, adds single wrong samples with the previous burst's index, breaks
three window ends (two lone samples and a burst of five) and bounds every
close to 3 cycles after a clean lane's and 5 before. Run part-func-13 on
that bench: 90% and 90%, the survivors 19, 21 and 30 in the waiting close,
104 (the record of the burst before written also in cycles without a sample,
which only a burst's start reads) and 107 (the record of the sample before
held as known from a reset, which moves the first slot end by one sample).

Release
-------

Release-13 rebuilt t31e3's layouts, with t31e5's top ECO, byte for byte from
a clean checkout of 67556e5 and signed them off (record "Release run").
