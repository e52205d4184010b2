Release notes
=============

Release 2.4
-----------

Release 2.4 of Landfall-PRX is the design and flow of commit ab08d77. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-14, record "Release run"). It mends the slot
count of the lanes, which moved a partition's windows for good in release 2.3
for two short bursts in a row, three wrong samples of one index inside a
burst, and a storm of two-sample bursts (run record "Short bursts in a row
and three wrong samples, release 2.4"). Both levels keep release 2.1's
outlines and taps and release 2.3's flow; the pin placer chose the pins anew
within the same edges and spans. The commits after ab08d77 hold documents and
records only.

The design is not signed off: the top's die-area goal and the partition's
utilization are open, and sign-off's legal-placement item gives no verdict on
the top (a ``tool:`` row, with an own check standing in).

Changed since 2.3
~~~~~~~~~~~~~~~~~

* A lane's slot count splits the slot at once where a new burst may have
  begun (the second sample of a run of another index than the slot's
  electrode, or a third index after a run of two or more of it and one other
  sample), takes the split back where the electrode before it returns within
  three samples, and reads two slots that hold eight samples together after a
  whole burst as one burst with wrong samples at its edge; it no longer gives
  ends ahead of the count. Two short bursts in a row that hold fewer than
  eight samples together count as two slots, three wrong samples of one index
  count as one burst, and a storm of two-sample bursts counts one slot a burst
  (specification, "Lanes and bursts").
* Testbench: the top bench's ``short_pairs``, ``three_wrong`` and
  ``pair_storm`` failed on release 2.3's RTL (runs b35-top-old, b35-top-old3)
  and pass now; they share the run with ``pause``. The partition bench's
  reference follows the new count. ``model/slot_patterns.py`` adds two short
  bursts in a row, storms of twenty bursts and a column for windows left out
  of step; the model self-test adds alignment runs for the three patterns.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.333 ns, hold +0.040 ns,
  DRC and LVS clean, drop 0.29%, mutants 90% (27 of 30) and 90% (18 of 20),
  coverage 99.22% and 98.75%, bench 15 of 15, power 44.7 mW, 30,093 logic
  cells (release-14).
* ``prx_top``: 27 checks pass (release-14): setup +0.024 ns and hold +0.049 ns
  in every mode and corner, slew, load and fanout (28 of 28), DRC and LVS
  clean, antennas, clocks, crossings, exceptions, drop (0.60%), equivalence,
  bench 17 of 17, the netlist simulations (24 of 24), mutants (90% and 75%)
  and coverage (98.74% and 98.44%); open the die-area goal and the legal item.
* Own checks (release-14): the flat timing across both levels in every mode
  and corner (setup +0.023 ns, hold +0.040 ns in func and bist and +0.013 ns
  in shift, at the fast corner), the partitions' clock levels (+0.050 to
  +0.110 ns), the drop with both levels at 1.25 times the workload (top
  8.69 mV of 13.5 mV, both levels 9.97 mV), current density (19.2% of the
  limit at most), the top's utilization (60.41%), TopMetal2 spacing, the tap
  list, the legal placement (128,831 cells), the strict antenna check of the top's
  GDS (no marker in 31 categories), the scan-port proof
  and the netlist simulations.

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,666,130 against 7,535,000 um², 1.74% over).
* The partition's utilization, 66.73% of its core routed against 60.5% to
  63.5%.
* Sign-off's legal-placement item (``tool:``), tried again on release-14:
  check_placement still stops with ``vector::_M_range_check`` (``__n``
  389); ``make own-legal-placement`` passes (128,831 cells).

Weaknesses found
~~~~~~~~~~~~~~~~

* The slot count reads some short bursts beside each other as one burst, one
  slot too few, which moves the lane's later windows by one burst until a
  reset or BIST: two short bursts in a row that hold eight samples together,
  one sample followed by one or six, six followed by one, the first two
  bursts of a storm of four-sample bursts after a whole burst, and a stream
  with a new index in every sample (one slot every eight samples). Where a
  stream can be read as one fault or as two, the count takes the reading with
  one fault, so these are the price of counting wrong samples at a burst's
  edge as one burst; they are faults that this release does not mend.
* Four or five samples followed by a burst of one sample count as two slots,
  but the framing reads the single sample and the next burst's first as two
  wrong samples late in the burst, and drops the burst after them.
* Faults in neighbouring bursts can cost or add a slot, as can a fault in the
  burst after two wrong samples apart that cost it. In the model's random
  draws of single-burst faults two to eight bursts apart, one draw of 20
  ends out of step, with or without two wrong samples apart (a burst of seven
  samples and, one whole burst later, three wrong samples whose first carries
  the index of the burst before); release 2.3 had no such draw without two
  wrong samples apart.
* Where a window's last burst begins with a wrong sample, or holds two or
  three wrong samples in a row among its first five, the lane closes up to
  five samples early, inside that burst, which is dropped; a burst with two
  wrong samples apart can close three samples late.
* Two wrong samples apart in one burst, the eighth and the first or a third
  with the previous burst's index, cost the burst after as well (15 of 336
  cases in ``model/slot_patterns.py``).
* Wrong samples at the end of a burst that carry the next burst's index are
  kept in that burst in place of its last ones; a wrong first sample counts
  as two dropped bursts.
* Mutant survivors in the new slot logic, not yet answered with tests:
  partition 4 (a BIST start that meets a pending split leaves the split's
  flag set) and 106 (a take-back compare held true in the cone of the saved
  count only); top 0 (every split marks the pending flag as a split's, in
  ``u_part1``) and 95 (a merged split keeps the saved count, in ``u_part1``),
  which the top's faults on that lane do not reach; these two mutants were not
  run against the partition bench. Partition 20 and 23 sit in the waiting close, which only
  windows of short bursts reach and which the partition bench's runs do not
  check, and 105 in the framing's record
  of the burst before; top 19, 30, 94, 97 and 106 in the BIST and
  configuration logic, and 102 (a run of sixteen counting on from 10, not 9)
  as in release 2.3.
* The partition's coverage fell from 100% to 99.22% of lines and 98.75% of
  branches with the new slot logic.
* Timing margins are thin: top setup +0.024 ns on the partitions' views and
  the flat timing's shift hold +0.013 ns (release-14).
* The flat reference's offset in the ECO is an estimate, as in release 2.3.

Release 2.3
-----------

Release 2.3 of Landfall-PRX is the design and flow of commit 67556e5. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-13, record "Release run"). It mends the lost
and wrong samples that still moved a partition's windows for good in release
2.2: a burst of which one sample arrives, and two wrong samples of one index
at a burst's edge. Both levels keep release 2.1's outlines and taps; the
layout pass took two flow changes, pin swaps in the partition's setup repairs
and in the top ECO's. The pin placer chose new places for 393 of the
top's 559 signal pins and 635 of the partition's 730 within the same
edges and spans, so the LEF and DEF of release 2.3 define every pin. Commit
78c60c5 after it adds checks to the partition bench's ``wrong_pattern`` run
(run part-func-13); the commits after that hold one top bench task that two
runs now share (run b31-top-new5), a corrected RTL comment, the model script
of the run record, documents and records only.

The design is not signed off: the top's die-area goal and the partition's
utilization are open, and sign-off's legal-placement item gives no verdict on
the top (a ``tool:`` row, with an own check standing in).

Changed since 2.2
~~~~~~~~~~~~~~~~~

* A lane counts its windows in slots, one for each burst of the sweep, from
  the count of valid samples and its runs of one index: the eighth sample of
  a run ends a slot whatever the count, samples 9 to 15 of a run are not
  counted, and the third sample of a run of another index ends a short
  burst's slot; where the burst before may have come short, the slot end is
  given ahead of the count at the next run's second sample. A burst of which
  one to seven samples arrive counts as one slot, and so does a burst with
  one or two wrong samples in any positions and with any indices, or three in
  a row with different indices (specification, "Lanes and bursts").
* The framing no longer takes a lone sample for a wrong first sample of the
  next burst, so the next burst is kept; a wrong first sample now counts as
  two dropped bursts in ``DROP_LANE``. Two wrong samples of other indices late
  in a burst stay in it, and a burst that began with a pair which, with the
  sample held after it, closed the burst before starts again, so two wrong
  samples in a row cost only their burst whatever their position and index.
* The partition's setup repairs at placement, clock tree and global route,
  and the top ECO's setup repairs, may swap pins; the partition's may also
  rebuild small cones. Equivalence proves the result at both levels.
* Testbench: the top bench's ``lone_lane`` and ``edge_lane`` failed on release
  2.2's RTL and pass now; ``parked_lane`` sends three bursts in a row with
  one index on every partition; the partition bench's ``wrong_pattern`` runs
  92 sweeps with 74 broken bursts of eight kinds and three broken window ends,
  bounds every close to the specification's and reads the drop counter
  (78c60c5). ``model/slot_patterns.py`` runs the framing and slot count over
  every pattern against a clean lane.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.284 ns, hold +0.039 ns,
  DRC and LVS clean, drop 0.229%, mutants 86.7% and 80%, coverage 100% and
  100% (release-13); ``signoff run --release``: SIGNOFF PASS, 29 checks. On 78c60c5
  (part-func-13): bench 15 of 15, mutants 90% and 90% (survivors 19, 21 and 30 in the waiting close, 104 and 107), coverage 100% and 100%.
* ``prx_top``: 27 checks pass (release-13): setup +0.019 ns and hold +0.049 ns
  in every mode and corner, slew, load and fanout (28 of 28), DRC and LVS
  clean, antennas, clocks, crossings, exceptions, drop (0.59%), equivalence,
  the netlist simulations (24 of 24), mutants (93.3% and 75%) and coverage
  (98.99% and 98.87%); open the die-area goal and the legal item.
* Own checks (release-13): the flat timing across both levels in every mode
  and corner (setup +0.019 ns, hold +0.004 ns in func and bist and +0.007 ns
  in shift, at the fast corner), the partitions' clock levels (-0.006 to
  +0.106 ns), the drop with both levels at 1.25 times the workload (top
  9.94 mV of 13.5 mV, both levels 9.33 mV), current density (19.2% of the
  limit at most), the top's utilization (58.96%), TopMetal2 spacing, the tap
  list, the legal placement (131,340 cells), the strict antenna check of the
  top's GDS (no marker in 31 categories), the scan-port proof and the netlist
  simulations.

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,666,130 against 7,535,000 um², 1.74% over).
* The partition's utilization, 66.50% of its core routed against 60.5% to
  63.5%.
* Sign-off's legal-placement item (``tool:``), tried again on release-13:
  check_placement still stops with ``vector::_M_range_check`` (``__n``
  401); ``make own-legal-placement`` passes (131,340 cells).

Weaknesses found
~~~~~~~~~~~~~~~~

* Where a window's last burst begins with a wrong sample, or holds two wrong
  samples in a row among its first five, the lane closes up to five samples
  early, inside that burst, which is dropped; a burst with two wrong samples
  apart can close three samples late.
* Two wrong samples apart in one burst, the eighth and the first or a third
  with the previous burst's index, cost the burst after as well (15 of 336
  cases of two wrong samples apart in ``model/slot_patterns.py``).
* Faults in neighbouring bursts can cost or add a slot, as can a fault in the
  burst after two wrong samples apart that cost it; three or more wrong
  samples in a row with one index read as a short burst and add a slot.
* Wrong samples at the end of a burst that carry the next burst's index are
  kept in that burst in place of its last ones.
* A wrong first sample counts as two dropped bursts.
* The waiting close and its join can be reached only by a window made of
  bursts of four samples or fewer: partition survivors 19, 21 and 30 sit in
  them. Partition survivors 104 (the
  record of the burst before written also in cycles without a sample, which
  only a burst's start reads) and 107 (the record of the sample before held
  as known, which moves the first slot end after a reset by one sample) change
  no port. Top survivors 19, 30, 94, 96 and 106 are in the BIST and
  configuration logic, as before; 98 (a slot's first index rewritten with
  every sample, in ``u_part3``) gives slot ends ahead of the count that move
  a close only inside a dropped burst, and 102 (a run of sixteen counting on
  from 10, not 9, in ``u_part2``) moves the third slot end of a longer run
  one sample earlier within that run, neither visible at the top's ports.
* Timing margins are thin: top setup +0.019 ns on the partitions' views
  (release-13), and the flat timing's fast hold +0.004 ns in func and bist
  and +0.007 ns in shift.
* The flat reference's offset in the ECO counts the partitions' registers at
  their clock pin plus a mean taken in the view's own session, with an ideal
  clock edge at the pin; it matched a flat session within 0.03 ns on release
  2.2's trial29.
* The frame-pending level's extra synchronizer stage covers the link reset
  only if both synchronizers resolve alike. A frame taken whole within about
  three cycles before ``sys_rst_n`` can be counted as cut.
* The ``WINDOW`` tag is right only while every window that each partition
  closes reaches the top as a window event or a drop. With the lanes of one
  partition stopped, the top's count falls behind.
* The path from the transmit FIFO's pointer to the writer's overrun counter
  crosses the strip twice and is among the top's weakest.
* No make target runs the RTL benches in the simulator outside the sign-off
  command.
* ``make own-utilization`` prints only its pass and fail lines, so the
  partition's pending line stands in the check's log alone
  (``build/own_layout/logs/utilization_prx_part.log``).

Release 2.2
-----------

Release 2.2 of Landfall-PRX is the design and flow of commit 34bddb9. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-12, record "Release run"). It mends one fault
that tests at the top's ports showed, wrong samples that moved a partition's
windows for good, and the flat timing's hold miss in scan shift. Both levels
keep release 2.1's outlines and taps. The pin placer chose new places for 377
of the top's 559 signal pins and 682 of the partition's 730 within the same
edges and spans, so the LEF and DEF of release 2.2 define every pin. Commit
98956e3 after it adds checks to the top bench's ``wrong_lane`` run (run
top-func-12c); the commits after that hold records and corrected comments
only.

The design is not signed off: the top's die-area goal and the partition's
utilization are open, and sign-off's legal-placement item gives no verdict on
the top (a ``tool:`` row, with an own check standing in). The flat timing
across both levels now passes.

Changed since 2.1
~~~~~~~~~~~~~~~~~

* A lane counts its windows in slots of eight samples, not in burst ends, so
  a wrong eighth sample that carries the next burst's index, two or three
  wrong samples in a row with different indices, and two of one index in the
  middle of a burst no longer move the window; a short burst of two or more
  samples still counts as one. A window closes with the first burst that ends
  at or after its last slot (specification, "Lanes and bursts").
* A first sample that repeats the electrode of the complete burst before is
  that burst's overflow, so a wrong eighth sample with the next index costs
  its own burst and leaves the burst after the next whole.
* No window can now be shorter than its dumps and report, so no close waits;
  the wait stays as a guard ("Accumulators").
* The top's last ECO repair holds every output in scan shift to the flat
  reference as well, the mean clock arrival of both levels' registers, and
  keeps the functional slow corner in view so that it takes no setup slack
  that corner needs. Each partition timing view's session also writes the
  mean clock arrival at the partition's registers.
* The partition's ECO repairs setup at the slow corner, by sizing logic and
  buffering with the registers kept, in up to three rounds.
* Testbench runs ``wrong_pattern`` (partition) and ``wrong_lane`` (top, in
  the run ``window_skew,frame_cut,wrong_lane``) failed on release 2.1's RTL
  and pass now. The storm run's windows are as long as clean ones, and each
  must report its own marker alone.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.036 ns, hold +0.027 ns,
  DRC and LVS clean, drop 0.218%, mutants 90% and 95%, coverage 100% and
  100% (release-12); ``signoff run --release``: SIGNOFF PASS, 29 checks.
* ``prx_top``: 27 checks pass (release-12): setup +0.063 ns and hold
  +0.050 ns in every mode and corner, slew, load and fanout (28 of 28), DRC
  and LVS clean, antennas, clocks, crossings, exceptions, drop (0.60%),
  equivalence, the netlist simulations (24 of 24), mutants and coverage. On
  98956e3 (top-func-12c): bench 17 of 17, mutants 93.3% and 85%, coverage
  99.05% and 98.97%.
* Own checks (release-12): the flat timing across both levels in every mode
  and corner (setup +0.036 ns, hold +0.033 ns in shift at the fast corner),
  the partitions' clock levels (-0.009 to +0.102 ns), the drop with both
  levels at 1.25 times the workload (top 9.58 mV of 13.5 mV, both levels
  8.38 mV), current density (19.2% of the limit at most), the top's
  utilization (60.29%), TopMetal2 spacing, the tap list, the legal placement
  (128,483 cells), the strict antenna check of the top's GDS (no marker in 31 categories), the scan-port proof and the netlist simulations.

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,666,130 against 7,535,000 um², 1.74% over).
* The partition's utilization, 66.52% of its core routed against 60.5% to
  63.5%.
* Sign-off's legal-placement item (``tool:``), tried again on release-12:
  check_placement still stops without a verdict.

Weaknesses found
~~~~~~~~~~~~~~~~

* A wrong eighth sample that carries the next burst's index is still kept in
  that burst in place of its last sample.
* The waiting close and its join can no longer be reached from the ports:
  partition survivors 19, 21 and 28 sit in them. Partition survivor 108 is
  a slot-tag compare that only a second lane can make false. Top survivors
  19, 30, 97 and 106 are in the BIST and configuration logic, as before,
  and 90 (the lane's wrapped flag held at 1 in one partition) did not change
  the frames of the top bench's short bursts; release-12's run on 34bddb9
  also left 1 (the overflow flag), which 98956e3's test catches.
* The flat reference's offset in the ECO counts the partitions' registers at
  their clock pin plus a mean taken in the view's own session, with an ideal
  clock edge at the pin; it matched a flat session within 0.03 ns on trial29
  (0.014 against 0.040 ns).
* The frame-pending level's extra synchronizer stage covers the link reset
  only if both synchronizers resolve alike. A frame taken whole within about
  three cycles before ``sys_rst_n`` can be counted as cut.
* The ``WINDOW`` tag is right only while every window that each partition
  closes reaches the top as a window event or a drop. With the lanes of one
  partition stopped, the top's count falls behind.
* The path from the transmit FIFO's pointer to the writer's overrun counter
  crosses the strip twice and is among the top's weakest.
* No make target runs the RTL benches in the simulator outside the sign-off
  command.
* ``make own-utilization`` prints only its pass and fail lines, so the
  partition's pending line stands in the check's log alone
  (``build/own_layout/logs/utilization_prx_part.log``).

Release 2.1
-----------

Release 2.1 of Landfall-PRX is the design and flow of commit 7af9624. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-10, record "Release run"). It mends five faults
that tests at the top's ports showed and one read from the RTL, and holds the
partition's utilization to the same tolerance as the top's. Both levels keep
release 2.0's outlines and taps. The pin placer chose new places for 381 of
the top's 559 signal pins within the same edges and spans, so the LEF and DEF
of release 2.1 define every pin.

The design is not signed off: the top's die-area goal and the partition's
utilization are open, and sign-off's legal-placement item gives no verdict on
the top (a ``tool:`` row, with an own check standing in).

Changed since 2.0
~~~~~~~~~~~~~~~~~

* The lane holds a sample of another index until the next sample decides its
  burst, so one wrong sample costs one burst in every position and the
  partitions' windows stay together (specification, "Lanes and bursts").
* A window close waits until the lane's previous dumps have read and their
  report has been sent, and a close that comes while one waits joins it, so a
  storm of one-sample bursts no longer puts the reports a window behind for
  good ("Accumulators").
* The sweeper dumps the electrode of a burst whose samples pause, so the
  closed window's frame is sent and a baseline commit waits at most a sweep.
* ``WINDOW`` writes carry the index of the window at whose close every
  partition takes the new length, two windows after the latest window event
  (interface, "Requests that meet"). A write after a restart sets the length
  from window 2, one window later than before.
* ``LINK_DROP`` [15:8] counts a frame whose last words were still in the
  transmit FIFO or its output register when ``sys_rst_n`` cut it, and may
  count one that the MCU took whole within about three cycles before the
  reset.
* Each crossing FIFO's memory write needs a flop that the feeder's own reset
  clears directly, so no word is written while that reset spreads. The
  reset-to-memory paths are listed as crossings in the top's sign-off
  configuration.
* The partition's utilization band is 60.5% to 63.5%, the top's tolerance
  around the 62% target, in the floorplan check and the own utilization
  check, and the partition's routed layout misses it (listed as pending).
* Synthesis counts the sign-off's 5% late derate in the partition too, the
  ECO repairs an antenna that its own reroute makes, and the partition's
  floorplan takes the core frozen at RTL freeze.
* Testbench runs ``storm``, ``pause``, ``window_skew``, ``wrong_index`` and
  ``frame_cut`` each failed on release 2.0's RTL and pass now. The partition
  bench's references follow the held-sample framing and the tagged
  ``WINDOW`` write, and the bursts cases carry wrong indices in every
  position.
* The documents state the BIST packet's start behind a read, the partition's
  BIST run length (907 cycles with nothing in flight, up to 914), and eleven
  behaviours that the interface had left open.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.032 ns, hold +0.034 ns,
  DRC and LVS clean, drop 0.239%, mutants 96.7% and 95%, coverage 100% and
  100% (release-10); ``signoff run --release``: SIGNOFF PASS, 29 checks.
* ``prx_top``: 27 checks pass (release-10): setup +0.049 ns and hold
  +0.049 ns in every mode and corner, slew, load and fanout (28 of 28), DRC
  and LVS clean, antennas, clocks, crossings with the new reset entries,
  exceptions, drop (0.55%), equivalence, the netlist simulations (24 of 24),
  mutants (93.3% and 90%) and coverage (99.3% and 99.0%).
* Own checks (release-10): the partitions' clock levels (+0.024 to
  +0.089 ns), the drop with both levels at 1.25 times the workload (top
  10.18 mV of 13.5 mV, both levels 10.03 mV), current density (19.0% of the
  limit at most), the top's utilization (60.02% of its free area), TopMetal2
  spacing, the tap list, the legal placement (129,586 cells), the strict
  antenna check (no marker in 31 categories), the scan-port proof and the
  netlist simulations. The flat timing passes in func and bist and misses in
  shift (see Open).

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,666,130 against 7,535,000 um², 1.74% over), as
  in release 2.0.
* The partition's utilization, 66.13% of its core routed against 60.5% to
  63.5%. Meeting it needs a core about 4% larger, which misses the
  partition's die-area goal and widens the top.
* Sign-off's legal-placement item (``tool:``), as in release 2.0.
* The flat timing across both levels: hold in mode shift at the fast corner
  misses at 27 ``mcu_tx_data`` outputs by up to 0.022 ns, since the flat check
  counts the output budgets from both levels' mean clock arrival, 0.18 ns later
  than the top's own mean that the ECO's hold repair times. Release 2.0's
  layout passed.

Weaknesses found
~~~~~~~~~~~~~~~~

* A wrong eighth sample that carries the next burst's index ends one burst
  more, and two wrong samples in a row are not covered.
* A close that waits lets the bursts of the next window into the waiting
  close's dump, so the first window after a storm can lack them, and
  baseline commits wait while a close waits.
* The frame-pending level's extra synchronizer stage covers the link reset
  only if both synchronizers resolve alike. A frame taken whole within about
  three cycles before ``sys_rst_n`` can be counted as cut.
* The ``WINDOW`` tag is right only while every window that each partition
  closes reaches the top as a window event or a drop. With the lanes of one
  partition stopped, the top's count falls behind.
* The path from the transmit FIFO's pointer to the writer's overrun counter
  crosses the strip twice and is the top's weakest. With release 2.0's pins
  held it missed setup by 0.242 ns after three ECO rounds (run fix-4), so the
  pins were left to the pin placer.
* Survivors: partition 19 (a term of the waiting close's settle flag, which
  no port-level test can make differ) and 105 (a slot-tag compare that only a
  second lane can make false); top 19, 30, 96 and 104. Top 96 is caught by
  the partition bench.
* No make target runs the RTL benches in the simulator outside the sign-off
  command.
* ``make own-utilization`` prints only its pass and fail lines, so the
  partition's pending line stands in the check's log alone
  (``build/own_layout/logs/utilization_prx_part.log``).

Release 2.0
-----------

Release 2.0 of Landfall-PRX is the design and flow of commit 74e830f. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-7, record "Release run"). The partition's final
DEF is release 1.2's byte for byte. The top is laid out on a new outline,
3826.56 um by 2003.40 um, which is a new hand-off: its taps, pins and east
edge moved, so it does not drop into release 1.2's slot. Commit a46b977
after it frees the views check's fault test from release 1.2's width (run
views-7); the commits after that hold records only.

The design is not signed off: the top's die-area goal is open (7,666,130
against 7,535,000 um², 1.74% over), and sign-off's legal-placement item gives
no verdict on the new outline (a ``tool:`` row, with an own check standing in).

Changed since 1.2
~~~~~~~~~~~~~~~~~

* The top's outline is the narrow one of the specification ("Narrow
  outline"), selected by ``make TOP_OUTLINE=narrow`` and now the default: the
  compact width, side margins of 10.08 um without strap pairs, shared tie
  cells, and the height that 60% of the measured final cell area gives. Its
  final layout uses 60.01% of the free area, in the band. Release 1.2's
  outline stays buildable with ``make TOP_OUTLINE=frozen`` and rebuilds
  release-6's final DEF byte for byte (run top-frozen-r2).
* The floorplan stage rounds only a derived outline, reports each change, and
  stops on a given outline that does not fit or lies off the rows and sites.
* The result pairs stand 40 um apart on the new outline, the global-route
  stage splits a net that its partition-input diode takes over the fanout
  limit, and the ECO repairs in three rounds. The tap bridges reach over a VSS
  strap that ends closer than the spacing.
* The floorplan checks of both levels judge utilization on the routed layout
  against the specification's bands and report the placed figure.
* An own legal-placement check of the routed top (``make
  own-legal-placement``) stands in for sign-off's, which stops without a
  verdict on the new outline's rows.
* Sign-off's supply sources, the integration notes' tap table, grid and pins,
  and the picture follow the new outline.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.013 ns, hold +0.028 ns,
  DRC and LVS clean, drop 0.239%, mutants 100% and 95% (release-7, the same
  layout as release 1.2's); ``signoff run --release``: SIGNOFF PASS.
* ``prx_top``: 27 checks pass (release-7): setup +0.006 ns and hold
  +0.028 ns in every mode and corner, slew, load and fanout (28 of 28), DRC
  and LVS clean, antennas, clocks, crossings, exceptions, drop (0.58%),
  equivalence, the netlist simulations (24 of 24), mutants (93.3% and 90%) and
  coverage (99.3% and 99.0%).
* Own checks (release-7): flat timing (+0.006 ns setup, +0.028 ns hold), the
  partitions' clock levels (+0.018 to +0.115 ns), the drop with both levels at
  1.25 times the workload (top 10.61 mV of 13.5 mV, both levels 8.80 mV),
  current density (19.1% of the limit at most), utilization (60.01% of the top's
  free area, 65.93% of the partition's core), TopMetal2 spacing, the tap list,
  the legal placement, the scan-port proof and the netlist simulations.

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,666,130 against 7,535,000 um², 1.74% over). With
  the routed cell area the layout needs, the goal and the utilization band
  cannot both be met; release 2.0 meets the band.
* Sign-off's legal-placement item (``tool:``): OpenROAD's placement check
  stops on a range check without a verdict, since the partitions leave 385 of
  the core's 514 row indices without a row. The same command passes with a
  probe row at each empty index, which ``make own-legal-placement`` does.
* Mutants of the top that survive: 19, 29, 96 and 104, with the reasons of
  release 1.0.

Weaknesses found
~~~~~~~~~~~~~~~~

* Five of the 792 shared tie nets span more than 80 um on the final layout
  (105.8 um at most), since legalization and repairs after the sharing move
  their loads; the span is bounded on the legal placement only.
* The top's final setup slack is +0.006 ns, and the narrow outline needs a
  third ECO round for a path from the TX FIFO's pointer round a west detour to
  the writer's discard counter. Each setting of the outline was judged on one
  placer draw.
* The pin placer chose a new order for the buses and the east edge, so no pin
  of release 2.0 is found by shifting release 1.2's.
* The partition's routed utilization is 65.93% against the band's 66.0%.
* The integration notes' clock insertion table and port-budget means are
  release 1.2's; release 2.0's clock levels are measured by the own check only.
* The frozen outline's sign-off configuration is release 1.2's and is not
  kept beside release 2.0's.
* The global-route stage's diode split and the scan-enable split create their
  buffers with code of the same shape, which the duplicate check lists.

Release 1.2
-----------

Release 1.2 of Landfall-PRX is the design and flow of commit a081727. Both
levels were rebuilt from a clean checkout of it and signed off in one run of
``make signoff`` (run release-6, record "Release run"). Its final DEFs are
byte-identical to those of release 1.1 (release-4's partition, release-5's
top), so every layout figure of release 1.1 stands, now from one run.

The design is not signed off: the partition gives SIGNOFF PASS, and the top
misses only its die-area goal.

Changed since 1.1
~~~~~~~~~~~~~~~~~

* ``make signoff`` signs off the partition before the top, since the top's
  LVS takes the partition as clean only once its own sign-off has passed.
* The ECO's rounds and its last edit share one place, route and count step
  (a byte-identical ``10_eco.odb`` on top-route-12).
* The RTL benches share their common code, and the top's bench has the
  ``bist_end_gap`` case, which catches mutant 12.

After 1.2
~~~~~~~~~

These commits add checks, mend tests and add a second outline of the top.
None changes the RTL or the constraints, and the default build still gives
release-6's final DEFs byte for byte (run top-frozen-check):

* A compact outline of the top within the die-area goal, selected with
  ``make TOP_OUTLINE=compact`` in a build folder of its own (specification,
  "Compact outline"). Its tie cells each drive up to eight pins, the side
  margins lose their strap pairs, and the result buffer stands in stacks with
  each SRAM wrapper fenced on its macro's pin side. It is not the default,
  since no run met the conditions for routing it (run record "Top outline,
  fifth attempt").
* The sequence for changing ``test_mode`` (specification, "Changing
  test_mode"; integration notes), tested on the final top netlist by ``make
  mode-sim-prx_top``, with four fault runs in ``make test-mode-sim``.
* The comment above ``result_arrangement`` says what the setting does.

* An own antenna check of the top's GDS with a stricter copy of the kit's
  deck, derived at run time, which counts a diode only from the layer that
  joins it (``make own-antenna``, in ``make signoff-own``). The sign-off
  command's antenna check reads the partition's abstract, which lumps the
  partition's side of each net at the pin's layer. Release-6's top has no
  marker (run antenna-1).
* The top's four-state netlist bench reads ``mcu_rx_ready`` ahead of the edge
  through the shared link task, gives each lane its own electrodes, and reads
  every partition's ``DROP`` after the traffic; its unknown-output check
  and its drop check each have a fault that fails.
* The model refuses a tracking vector in every guard edge of the top's BIST
  end: it had tested a vector only while the run was open, so one collected
  after the end but timed in its last two guard edges passed.
* Three more attempts at the top's congested gcell edge (run record "Top
  fifth pass").

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.013 ns, hold +0.028 ns,
  DRC and LVS clean, drop 0.239%, mutants 100% and 95% (release-6).
* ``prx_top``: 28 checks pass (release-6): setup +0.063 ns and hold
  +0.047 ns in every mode and corner, slew, load and fanout (28 of 28), DRC
  and LVS clean, antennas, clocks, crossings, exceptions, drop (0.67%),
  equivalence, the netlist simulations (24 of 24), mutants (93.3% and 90%) and
  coverage (99.3% and 99.0%).
* Own checks (release-6): the figures of release 1.1 below, in every row;
  the strict antenna check passes (antenna-1).

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,827,680 against 7,535,000 um2) and its
  utilization (57.18% of the free area routed, against 60%): five attempts at
  an outline within the goal did not meet the conditions for routing (run
  records "Top outline, fourth attempt" and "Top outline, fifth attempt").
* One congested gcell edge on the top's global route, at result macro 2's
  south-west corner, which the detailed router clears. Six runs of four kinds
  of fix moved it, made it worse or changed nothing (run records "Top fourth
  pass" and "Top fifth pass").
* Mutants of the top that survive: 19 (a partition macro's fail-bit clear),
  29 (``busy_seen[1]``), 96 (``ready_seen_q``) and 104 (``bist_wen`` in macro
  3's read path), with the reasons of release 1.0.

Weaknesses found
~~~~~~~~~~~~~~~~

* The BIST-end cases rely on the BIST run lengths that the specification
  states (911 and 7,180 cycles from the accepted start); a change of either
  fails them loudly.
* The diodes that the global-route stage puts beside the partitions' inputs
  can take a net that is already at the fanout limit over it: on the trial
  layout top-macros-1, a reset net of 8 loads went to 9, and the finish
  stage's fanout check stopped the flow. The kept layout has no such net.
  Two mends were tried and dropped (run record "Top fifth pass").
* The model does not lower its count of a partition's collected vectors when
  a BIST start cuts some of them, so the partition's next vectors are
  collected only at the top's BIST end. No case reaches this. The model
  also refuses nothing near a BIST start; the cases keep clear of it by the
  generator's spacing.
* With ``LANES`` = 1 the top bench's drop check cannot see an electrode that
  a lane does not own, since lane 0 owns all 64; it guards the burst framing.
* The antenna check holds every net to the limits without a diode (Ant.b and
  Ant.d), so the deck's limits with a diode (Ant.e and Ant.f) are never
  judged, and it fails any marker, also a ratio between 200 and 220, which
  the sign-off command's help ("closing", ihp-sg13g2) says may stand. Its
  edits match the installed kit's deck exactly, so a new kit stops it.
* The stitch stages' chain check runs before the later repairs, whose chains
  only the finish stages' trace checks.
* The compact outline's results move with the placer's draw about as much as
  with its settings (runs top-a5-7 and top-a5-8), and each setting was judged
  on one draw. Its shared tie nets are sized on the legal placement, and no
  check measures their span after the later legalizations. Its drop was
  estimated on a global route only.
* The test-mode bench has cells without delays, so it checks the order of
  the steps at 35 watched clock and reset pins and cannot show a pulse from a
  reset or clock mux. A bad order passes its functional checks, since the
  reset after the exit repairs the state; only the pin watch catches it.

Release 1.1
-----------

Release 1.1 of Landfall-PRX is the design and flow of commit 3170517. The
partition was rebuilt from a clean checkout of commit 6be777f and signed off
in one run of ``make signoff`` (run release-4). That run's top failed the
electrical check on 22 scan-enable pins. The finish stage's slew repair
(commit 3170517) was built on release-4's build, which redid only the top's
finish and GDS stages, and the top's sign-off and the own checks were run
again there (run release-5, record "Release run").

The design is not signed off: the partition gives SIGNOFF PASS, and the top
misses only its die-area goal.

Changed since 1.0
~~~~~~~~~~~~~~~~~

* RTL: the tracking loop breaks its chain of windows where a BIST start or end
  drops one (design review, T4, found by the new BIST-end test). The layout
  of the top was redone for it (top-route-12).
* Back end: the ECO delays the clocks of its last setup misses, repairs in two
  rounds, keeps its AFE buffers in the south rows, brings the partitions'
  registers to the top's mean on sign-off's extraction and repairs hold in
  shift; the tree stage widens the SRAMs' clock leaves; the finish stage
  repairs the routed slews over their limit.
* Tests: ``bist_end``, ``bist_end_loop`` and ``full_scale`` in the top bench
  (review findings T1 and T4, mutants 21 and 22), a cut-frame check that
  needs the frame held at the reset, and a stitch check that walks the
  chains. The benches, netlist benches, GDS scripts and finish stages share
  their common code.

Signed off
~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.013 ns, hold +0.028 ns,
  DRC and LVS clean, drop 0.239% (run release-4).
* ``prx_top``: 28 checks pass (release-5): setup +0.063 ns and hold
  +0.047 ns in every mode and corner, slew, load and fanout (28 of 28), DRC and LVS clean,
  antennas, clocks, crossings, exceptions, drop (0.67%), equivalence, the
  netlist simulations (22 of 22), mutants (90% and 90%) and coverage.
* Own checks (release-5): flat timing of both levels in every mode and corner
  (setup +0.013 ns, hold +0.020 ns), the partitions' clock levels (+0.012 to
  +0.091 ns), scan shift through all 8 chains, the four-state reset, March C+
  on all 24 macros from both start paths, the final netlists' equivalence,
  the drop with both levels at 1.25 times the workload (top 11.43 mV of 13.5 mV), current density (26.3% of the limit at most), TopMetal2 spacing, the tap list and the scan-port proof. The
  views' check passes at both levels.

Open
~~~~

Each stands in ``signoff/pending`` with its figure, cause and attempts.

* The top's die-area goal (7,827,680 against 7,535,000 um2) and its
  utilization (57.18% of the free area routed, against 60%): five attempts at
  an outline within the goal did not meet the conditions for routing (run
  records "Top outline, fourth attempt" and "Top outline, fifth attempt").
* One congested gcell edge on the top's global route, at result macro 2's
  south edge, which the detailed router clears. Two global-route attempts
  made it worse (run record "Top fourth pass").
* Mutants of the top that survive in release-5: 12 (the T4 fix's drop signal
  with one pending partition stuck), which ``bist_end_gap`` catches since
  commit 19d4ac3 (run head-func-1), 19 (a partition macro's fail-bit clear), 29
  (``busy_seen[1]``), 96 (``ready_seen_q``) and 104 (``bist_wen`` in macro 3's
  read path). The reasons for 19 to 104 are those of release 1.0.

Weaknesses found
~~~~~~~~~~~~~~~~

* The BIST-end cases rely on the BIST run lengths that the specification now
  states (911 and 7,180 cycles from the accepted start); a change of either
  fails them loudly.
* The top's four-state netlist bench reads ``mcu_rx_ready`` at the edge where
  the netlist updates it, and it sends the same electrodes on every lane,
  which would drop every burst of a second lane with ``LANES`` = 2.
* The stitch stages' chain check runs before the later repairs, whose chains
  only the finish stages' trace checks; the register count leaves latches out,
  and the designs have none.
* ``make signoff`` with ``-j`` started the own checks beside sign-off in
  release-4, and the top's LVS before the partition had been signed off.
  Commit 7705ace put the own checks after sign-off; the top's sign-off still
  ran beside the partition's under ``-j`` until commit a081727 of release 1.2
  (these notes said otherwise until then). Release-5 ran the top after the
  partition by hand.

Known limits of the views
~~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty views of both levels are written in the functional mode only,
  from the SDC without its driving cells. Their delay arcs are not derated,
  so the chip's flow must derate them as it derates a cell; their setup and
  hold arcs already hold the level's 5% derates and take no further
  ``-cell_check`` derate.
* ``write_timing_model`` leaves out exceptions with ``-through`` or ``-to``,
  such as the crossing bounds and the cut paths to ``scan_out``, so the views
  may be tighter than the level there. The views' check skips those ports.
* Only the slow corner's arcs of the top's view are compared with the flat
  timing of the routed top, within 50 ps; the typical and fast views are
  checked for their pins only, and the partition's arcs are not compared.
* The SDC views name reference registers of this layout, and the func and
  bist views are the same file, since the constraints have no BIST-only line.

Release 1.0
-----------

Release 1.0 of Landfall-PRX is the design and flow of commit 0279183, rebuilt
from a clean checkout and signed off in one run of ``make signoff``
(run release-1, record "Release run"). Later commits change only the
sign-off configuration of the top (a crossing entry for the scan inputs and
the pending rows), the records and the documents; the checks that the
configuration changes touch were run again on the same build.

The design is not signed off: the partition gives SIGNOFF PASS, the top does
not.

Signed off in 1.0
~~~~~~~~~~~~~~~~~

* ``prx_part``: SIGNOFF PASS, 28 checks, setup +0.013 ns, hold +0.028 ns,
  DRC and LVS clean, drop 0.239% (run release-1).
* At the top, 27 of sign-off's checks pass with the configuration of commit
  2e4b605: DRC and LVS, antennas, hold in every mode and corner (+0.026 ns),
  slew, load and fanout, clocks, crossings, exceptions, drop (0.63%),
  equivalence, the netlist simulations (16 of 16), mutants (86.7% and 90%)
  and coverage (99.4% of lines). The minimum period of the partitions' clock
  pins, which failed at top-full-3, passes.
* Own checks that pass: scan shift through all 8 chains, the four-state
  reset, March C+ on all 24 macros from both start paths, the final
  netlists' equivalence, the drop with both levels at 1.25 times the workload
  (top 13.34 mV of 13.5 mV), current density (17.3% of the limit at most),
  TopMetal2 spacing, the tap list and the scan-port proof. The views' check
  passes at both levels.

Open in 1.0
~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure and cause.

* Setup at the top: -0.175 ns on 17 of 14,757 endpoints. The worst path
  runs from the command decoder at the east end across 2 mm of wire to the
  result writer's discard counter, with 0.35 ns of clock skew against it;
  the others are the NCO bank's phase registers, repeater 0's phase registers
  at the west end and ``window_event``. Three attempts are recorded (run
  record "Top third pass").
* The top's die-area goal (7,827,680 against 7,535,000 um2) and its
  utilization (53.4% placed, 57.05% routed, against 60%): four attempts at an
  outline within the goal did not route, the last with the strip change
  (run record "Top outline, fourth attempt").
* Flat hold in shift at the fast corner: -0.003 ns on 4 endpoints.
* Clock level of ``u_part3``: its registers lie 0.141 ns before the top's
  mean at the slow corner, against 0.130 ns. The cause was not analysed.
* The top's global route ends its first pass with 3 tracks of overflow,
  which the detailed router clears.

Also not done: a test for the review's finding T1 (the reference model ends
every BIST at one edge), tests for mutants 21 and 22 of the top, and sharing
the code that the benches, the netlist benches, the two GDS scripts and the
two finish stages repeat.

