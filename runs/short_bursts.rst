Short bursts in a row and three wrong samples, release 2.4
=========================================================

Release 2.3 counted a lane's slots from the count of valid samples and its
runs of one index, and gave a slot end ahead of the count at the second
sample of a run after samples of another index than the slot's first; the
count's next end then stood for it, wherever that end fell. Three patterns
moved a partition's windows for good. Two short bursts in a row: a run of two
never set the slot's electrode, so the end given ahead closed the first
burst's slot while the count went on as if both were one, and the count's
next end was absorbed (one slot less per event). Three wrong samples of one
index inside a burst: the run of three was read as a short burst, and the
run that followed gave one more end ahead (one slot more per event). A storm
of two-sample bursts: every end given ahead absorbed the next, and slots
ended only every eight samples.

The tests
---------

The top bench gained three tests, which share the run
``pause,short_pairs,three_wrong,pair_storm``: the run with the lane faults
would pass the bench's 200,000-cycle watchdog with them, and the bench holds
the sign-off command's 12 runs.

* ``short_pairs``: 27 times on partition 3's lane, 300 to 800 cycles apart,
  two bursts in a row come short with the AFE keeping its timing: two samples
  of the first arrive and two to five of the second, or two to five and then
  two, in random positions. Every frame must hold one window from all four
  partitions.
* ``three_wrong``: 27 times on partition 0's lane, samples 3-5, 4-6 or 5-7 of
  a burst carry one index that is neither the burst's nor a neighbour's.
  Every frame must hold one window from all four partitions.
* ``pair_storm``: every lane sends bursts of two samples with ``valid`` in
  every cycle; over 40 sweeps of two-sample bursts the frame numbers must
  advance by one every 256 cycles (``WINDOW`` = 0x01, W = 2, F = 1).

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - RTL
     - Result
   * - b35-top-old
     - release 2.3 (a8c6db9: the RTL of 67556e5, comments aside)
     - with the three tests in the run ``pause,short_pairs,three_wrong,pair_storm``:
       16 of 17 items; the run stops in ``short_pairs`` at cycle 38923, frame 5
       holding sweeps 10 to 12 from partition 3 against 10 to 11 from the others
   * - b35-top-old3
     - release 2.3 (a8c6db9)
     - each test in a run of its own: ``short_pairs`` stops at cycle 13950
       (frame 5, sweeps 10 to 12 from partition 3 against 10 to 11),
       ``three_wrong`` at cycle 10790 (frame 2, sweep 4 alone from partition 0
       against sweeps 4 to 5), ``pair_storm`` at cycle 12422 (4 frames in 5120
       cycles, one a 1024 cycles)
   * - b35-top-new2
     - mended (39d7812)
     - 17 of 17; ``short_pairs`` 22 frames and ``three_wrong`` 19 frames, none
       mixing windows; ``pair_storm`` 18 frames, the numbers advancing by 15 in
       3840 cycles; ``lone_lane``, ``edge_lane`` and ``parked_lane`` pass in
       their run; tracking latency 22 cycles
   * - b35-part-new
     - mended (39d7812)
     - 15 of 15 (1061 s); the reference follows the mended slot count, and
       ``wrong_pattern`` (92 sweeps, 74 broken bursts of eight kinds and three
       broken window ends) matches it: 46 windows, every ``trk_valid`` within 4 cycles of a clean lane's

The mend
--------

The slot count (``prx_lane``, the model's ``Slots`` and the partition
bench's reference) no longer gives ends ahead of the count. A *split* ends
the slot at once where a new burst may have begun: at the second sample of a
run of another index than the slot's electrode that begins after samples of
the slot, or at a sample of a third index that follows one sample of another
index after a run of two or more of the slot's electrode. The new slot holds
the two samples and keeps the slot before it: its count, its count with the
uncounted run samples at its start, its electrode, and whether it began at a
whole burst's end.

* Where the electrode before the split returns while the new slot holds at
  most three samples, the split is taken back: the count goes on from the
  slot before, whose end was given at the split, so its next end is not given
  again. This counts three wrong samples of one index inside a burst, and two
  in a row, as one burst.
* Where the slot before the split began at a whole burst's end and both slots
  hold eight samples together, they were one burst with wrong samples at its
  edge (one and seven, two and six, six and two); the slot ends there and its
  end is not given again. A sample of another index that makes the eighth is
  judged at the next sample.
* Samples 9 to 15 of a run are counted as the next burst's uncounted samples
  only while the slot before ended with eight counted samples; after a whole
  end with fewer they were the burst's own (commit 39d7812: without this, 11
  of 60 random draws of single-burst faults 2 to 8 bursts apart ended out of
  step, with it 3).

Two short bursts in a row that hold fewer than eight samples together count
as two slots, and a storm of two-sample bursts one slot a burst. The RTL
matched the model slot end for slot end on eight dense random fault streams
of about 18,000 samples each (a lane-only harness outside the tree, run on
39d7812's ``prx_lane``). The model self-test (``make model``) adds alignment
runs for adjacent short bursts, three wrong samples of one index and a storm
of two-sample bursts; its injections ``split`` and ``take_back`` replace
``early``, and each of the 19 injections fails the self-test.

The model over every pattern
----------------------------

``model/slot_patterns.py`` (output below, run at ab08d77) runs each pattern
every 16 bursts at every phase against the window end, with windows of five
slots, and compares each window with a clean lane's. Closes are in cycles of
a full-rate lane that keeps its timing when samples are lost, so a close that
comes one arriving sample late after lost samples can lie nine or more cycles
late; "Drifting" counts any close eight or more cycles off, and "Out of step
at the end" counts the cases whose last windows stay a burst or more off, a
slot lost or added for good.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Pattern
     - Cases
     - Drifting
     - Latest close
     - Earliest close
     - Moving or losing a kept burst
     - Out of step at the end
   * - burst of which 1 samples arrive
     - 8
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 2 samples arrive
     - 7
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 3 samples arrive
     - 6
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 4 samples arrive
     - 5
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 5 samples arrive
     - 4
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 6 samples arrive
     - 3
     - 0
     - +2
     - +0
     - 0
     - 0
   * - burst of which 7 samples arrive
     - 2
     - 0
     - +2
     - +0
     - 0
     - 0
   * - one wrong sample
     - 32
     - 0
     - +2
     - -5
     - 0
     - 0
   * - two wrong in a row, samples 1-2
     - 16
     - 0
     - +2
     - -4
     - 0
     - 0
   * - two wrong in a row, samples 2-3
     - 16
     - 0
     - +2
     - -5
     - 0
     - 0
   * - two wrong in a row, samples 3-4
     - 16
     - 0
     - +0
     - -4
     - 0
     - 0
   * - two wrong in a row, samples 4-5
     - 16
     - 0
     - +0
     - -3
     - 0
     - 0
   * - two wrong in a row, samples 5-6
     - 16
     - 0
     - +0
     - -2
     - 0
     - 0
   * - two wrong in a row, samples 6-7
     - 16
     - 0
     - +0
     - -1
     - 0
     - 0
   * - two wrong in a row, samples 7-8
     - 16
     - 0
     - +0
     - -2
     - 0
     - 0
   * - two wrong apart
     - 336
     - 0
     - +3
     - -5
     - 15
     - 0
   * - three wrong in a row, other indices
     - 204
     - 0
     - +2
     - -4
     - 0
     - 0
   * - three wrong in a row, one index
     - 6
     - 0
     - +0
     - -5
     - 0
     - 0
   * - two short bursts in a row, 1 samples first
     - 6
     - 14
     - +176
     - +0
     - 2
     - 14
   * - two short bursts in a row, 2 samples first
     - 6
     - 7
     - +9
     - +0
     - 0
     - 0
   * - two short bursts in a row, 3 samples first
     - 6
     - 7
     - +9
     - +0
     - 0
     - 0
   * - two short bursts in a row, 4 samples first
     - 6
     - 7
     - +11
     - +0
     - 1
     - 0
   * - two short bursts in a row, 5 samples first
     - 6
     - 7
     - +11
     - +0
     - 1
     - 0
   * - two short bursts in a row, 6 samples first
     - 6
     - 7
     - +178
     - +0
     - 1
     - 7
   * - two short bursts in a row, 7 samples first
     - 6
     - 0
     - +2
     - +0
     - 0
     - 0
   * - two short bursts in a row holding eight together
     - 7
     - 49
     - +176
     - +0
     - 7
     - 49
   * - twenty bursts in a row of which 1 samples arrive
     - 1
     - 7
     - +1634
     - +0
     - 1
     - 7
   * - twenty bursts in a row of which 2 samples arrive
     - 1
     - 0
     - +2
     - +0
     - 0
     - 0
   * - twenty bursts in a row of which 3 samples arrive
     - 1
     - 0
     - +2
     - +0
     - 0
     - 0
   * - twenty bursts in a row of which 4 samples arrive
     - 1
     - 7
     - +98
     - +0
     - 1
     - 7
   * - twenty bursts in a row of which 5 samples arrive
     - 1
     - 0
     - +2
     - +0
     - 0
     - 0
   * - twenty bursts in a row of which 6 samples arrive
     - 1
     - 0
     - +2
     - +0
     - 0
     - 0
   * - twenty bursts in a row of which 7 samples arrive
     - 1
     - 0
     - +2
     - +0
     - 0
     - 0

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 10 14 12

   * - Patterns drawn
     - Faulty bursts apart
     - Drifting draws of 20
     - Latest close
     - Earliest close
     - Windows with a kept burst moved or lost
     - Draws out of step at the end
   * - every pattern
     - 1 to 1
     - 20
     - +11
     - -371
     - 20
     - 20
   * - every pattern
     - 2 to 8
     - 9
     - +11
     - -13
     - 277
     - 5
   * - every pattern
     - 9 to 16
     - 4
     - +11
     - -5
     - 92
     - 2
   * - one burst each
     - 1 to 1
     - 20
     - +8
     - -413
     - 20
     - 20
   * - one burst each
     - 2 to 8
     - 2
     - +9
     - -13
     - 114
     - 1
   * - one burst each
     - 9 to 16
     - 0
     - +3
     - -5
     - 14
     - 0
   * - one burst each, without two wrong apart
     - 1 to 1
     - 20
     - +4
     - -395
     - 20
     - 20
   * - one burst each, without two wrong apart
     - 2 to 8
     - 1
     - +2
     - -12
     - 70
     - 1
   * - one burst each, without two wrong apart
     - 9 to 16
     - 0
     - +2
     - -5
     - 0
     - 0

Where the pattern tables show a case out of step at the end, the slot count
reads two short bursts as one burst with wrong samples, which the
specification lists: two short bursts holding eight together (sanctioned as
one burst), one sample followed by one or six (14 of 42 cases of "1 samples
first"), six followed by one (7 of 42), a storm of four-sample bursts (its
first two after a whole burst), and a stream of one sample a burst. Four or
five samples then one count right, but the framing drops the burst after
them (one moved burst each). The random draws of single-burst faults 2 to 8
bursts apart leave one draw of 20 out of step with and without two wrong
samples apart: a burst of seven samples followed, one whole burst later, by
three wrong samples whose first carries the index of the burst before (the
run of the whole burst between them began in the short burst's slot, so its
ninth sample is taken as its own). Release 2.3's table had no such draw
without two wrong samples apart; this is a weakness of release 2.4.

Layout pass
-----------

The change adds about fifty flops and their logic to each partition's lane.
Trial t35 (commit fa321f0, the mended RTL before the full-slot flag of
39d7812) laid out both levels with the flow of release 2.3 unchanged: the
partition closed at +0.090 ns setup and +0.023 ns hold under the sign-off
command (slack, electrical and equivalence pass), and the top's ECO reached
+0.052 ns after three rounds and +0.068 ns at the finish (the flow's figures).
With timing met at both levels, no flow change was made, and the release run
followed on ab08d77: run release-14 (record "Release run") gave the partition
SIGNOFF PASS at +0.333 ns setup and +0.040 ns hold, and the top 27 checks at
+0.024 ns and +0.049 ns, with the top bench's three new tests passing in it
(bench 17 of 17).
