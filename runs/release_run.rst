Release run
===========

Release 2.4 (run release-14)
----------------------------

Run release-14 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit ab08d77, with its build folder empty at the start.
It ran from 00:37 to 04:02 UTC (12,283 s) and exited 0: both levels
from synthesis to GDS with the partition's abstract, the partition's sign-off
(SIGNOFF PASS), then the top's (SIGNOFF OPEN), then the own checks and their
fault tests. Release 2.3's layouts were rebuilt beside it from 67556e5 (run
rebuild-23: DEF md5 4c4ee9ca and 4f353e60, release-13's byte for byte) for
the pin comparison of the integration notes, and CI (run ci-14, on 9e48a4e:
15 of 15, 4,186 s) ran beside it from 02:46 UTC at a lower priority. ``signoff run --release`` and
``make views check-views`` were not run on this build.

The final DEFs have md5 974b1891 (partition) and bb4d02d8 (top).
``runs/signoff.csv`` holds the run's figures.

Sign-off of release 2.4
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.333 ns, hold +0.040 ns, drop 0.29%,
       mutants 90% (27 of 30) and 90% (18 of 20), coverage 99.22% and 98.75%, bench 15
       of 15, gatesim 24 of 24, power 44.7 mW, 30,093 logic cells
   * - ``prx_top``
     - SIGNOFF OPEN
     - 27 passed: setup +0.024 ns and hold +0.049 ns in every mode and corner,
       electrical 28 of 28, DRC and LVS clean, crossings, bench 17 of 17, gatesim 24 of
       24, mutants 90% (27 of 30) and 75% (15 of 20), coverage 98.74% and 98.44%, drop
       0.60%, power 214.7 mW; open the die-area goal and the placement check's legal item
       (a ``tool:`` row)

Open at the top::

   OPEN  placement    2 of 3 items passed, 134 s
           error legal: check_placement gave no verdict; see build/signoff/prx_top/placement/legal.log [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.6661e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, rebuilt, faults, record

The legal item's log holds
``vector::_M_range_check: __n (which is 389)``, so the ``tool:`` row was
tried again and stays. ``make own-legal-placement`` in the same run:
``check_placement found no placement violation among 128831 cells`` and
``LEGAL PLACEMENT PASS``.

Mutant survivors::

   prx_part  4 (all)      rtl/prx_lane.sv:399: blocked stuck at 0 in the logic of pending_split_q
   prx_part 20 (all)      rtl/prx_accum_ctrl.sv:193: in the logic of u_accum.u_ctrl.settled_q
   prx_part 23 (all)      rtl/prx_accum_ctrl.sv:191: '~settled_q[l]' inverted, in close_wait_q
   prx_part 105 (control) rtl/prx_lane.sv:152: accepted stuck at 1 in the logic of before_q
   prx_part 106 (control) rtl/prx_lane.sv:298: the take-back compare stuck at 1, in before_fill_d
   prx_top   0 (all)      rtl/prx_lane.sv:319: pending_split_d set at every split, in u_part1
   prx_top  19 (all)      rtl/prx_sram_1p64x64.sv:104: bist_fail, in u_part0
   prx_top  30 (all)      rtl/prx_bist_ctrl.sv:81: busy_seen[1] inverted
   prx_top  94 (control)  rtl/prx_part_cfg.sv:110: skid_write_q stuck at 0, in u_part3
   prx_top  95 (control)  rtl/prx_lane.sv:324: the eight-together compare stuck at 1 in before_fill_d, in u_part1
   prx_top  97 (control)  rtl/prx_part_cfg.sv:72: ready_seen_q stuck at 1, in u_part1
   prx_top 102 (control)  rtl/prx_lane.sv:233: the run wrap constant 8 made 9, in u_part2
   prx_top 106 (control)  rtl/prx_sram_2p256x32.sv:102: bist_wen stuck at 0 in a_dout

The survivors in the new slot logic (partition 4 and 106, top 0 and 95) are
not yet answered with tests (release notes, "Weaknesses found").

Own checks of release-14
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` in the same run: the flat timing (FLAT TIMING PASS, every
mode and corner), drop (top 8.39 mV VDD and 8.69 mV VSS against 13.50 mV, both
levels 9.97 mV VDD and 9.01 mV VSS, IR DROP PASS), current density (19.2% at
most, TopMetal2, CURRENT DENSITY PASS), utilization (top 60.41%, UTILIZATION
PASS, with the partition's 66.73% printed as pending), clock levels (+0.050 to
+0.110 ns in func and bist, CLOCK LEVELS PASS), TopMetal2 spacing, the tap list
and the legal placement, the netlist simulations (X-propagation, March C+ from
both start paths, scan shift and the test-mode sequence), the final netlists'
equivalence, the scan-port proof and the strict antenna check of the top's GDS
(no marker in 31 categories, 2,958 s). Every fault test failed on
its fault, as it must.

The flat timing::

   pass: func slow setup slack 0.023 ns, total 0.000 ns, 0 endpoints
   pass: func fast hold slack 0.040 ns, total 0.000 ns, 0 endpoints
   pass: shift fast hold slack 0.013 ns, total 0.000 ns, 0 endpoints
   FLAT TIMING PASS

Release 2.3 (run release-13)
----------------------------

Run release-13 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit 67556e5, with its build folder empty at the start.
It ran from 05:34 to 08:00 UTC (8,708 s) and exited 0: both levels from
synthesis to GDS with the partition's abstract, the partition's sign-off
(SIGNOFF PASS), then the top's (SIGNOFF OPEN), then the own checks and their
fault tests. The partition's mutants run beside it on the same RTL with the
benches of 78c60c5 (run part-func-13), and CI (run ci-13, on 8dea8b9) ran
beside it at a lower priority. After the release run,
``signoff run signoff/prx_part.toml --release`` on the same build gave
SIGNOFF PASS, 29 checks (run rel13-part-release), and ``make views check-views
test-check-views`` on the same build passed at both levels with every fault
failing (run views-10).

The final DEFs are those of run t31e3 byte for byte, after its top ECO with
pin swaps (t31e5): md5 4c4ee9ca for the partition, 4f353e60 for the top.
``runs/signoff.csv`` holds the run's figures.

Sign-off of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.284 ns, hold +0.039 ns, drop 0.229%,
       mutants 86.7% (26 of 30) and 80% (16 of 20), coverage 100% and 100%, bench 15 of
       15, gatesim 24 of 24, power 44.8 mW, 29,782 logic cells; ``--release``:
       SIGNOFF PASS, 29 checks
   * - ``prx_top``
     - SIGNOFF OPEN
     - 27 passed: setup +0.019 ns and hold +0.049 ns in every mode and corner,
       electrical 28 of 28, DRC and LVS clean, crossings, bench 17 of 17, gatesim 24 of
       24, mutants 93.3% (28 of 30) and 75% (15 of 20), coverage 98.99% and 98.87%, drop
       0.59% (6.32 mV), power 214.2 mW; open the die-area goal and the placement check's
       legal item (a ``tool:`` row)

Open at the top::

   OPEN  placement    2 of 3 items passed, 73 s
           error legal: check_placement gave no verdict; see build/signoff/prx_top/placement/legal.log [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.6661e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, rebuilt, faults, record

The legal item's log holds only
``RESULT 1 vector::_M_range_check: __n (which is 401) >= this->size() (which is 131)``,
so the ``tool:`` row was tried again and stays. ``make own-legal-placement``
in the same run: ``check_placement found no placement violation among 131340
cells`` and ``LEGAL PLACEMENT PASS``.

The partition's mutants left 19, 21 and 30 (the waiting close), 28 (the late
pair's count with bit 0 held at 1), 94 (the return rule without its *k* = 2
term), 101 (no slot end ahead of the count), 104 and 107; the checks of
78c60c5 catch 28, 94 and 101 (run part-func-13: 90% and 90%). The top's left
19, 30, 94, 96 and 106 in the BIST and configuration logic, and 98 and 102 in
one partition's slot count, which move no frame at the top's ports (release
notes, "Weaknesses found").

Own checks of release-13
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` in the same run: the flat timing (FLAT TIMING PASS, every
mode and corner), drop (top 9.94 mV VDD and 8.67 mV VSS against 13.50 mV, both
levels 9.33 mV VSS and 8.31 mV VDD, IR DROP PASS), current density (19.2% at
most, TopMetal2, CURRENT DENSITY PASS), utilization (top 58.96%, UTILIZATION
PASS, with the partition's 66.50% printed as pending), clock levels (-0.006 to
+0.106 ns in func and bist, CLOCK LEVELS PASS), TopMetal2 spacing, the tap list
and the legal placement, the netlist simulations (X-propagation, March C+ from
both start paths, scan shift and the test-mode sequence), the final netlists'
equivalence, the scan-port proof and the strict antenna check of the top's GDS
(no marker in 31 categories, 2,368 s). Every fault test failed on its fault,
as it must.

The flat timing::

   pass: func slow setup slack 0.019 ns, total 0.000 ns, 0 endpoints
   pass: func fast hold slack 0.004 ns, total 0.000 ns, 0 endpoints
   pass: shift fast hold slack 0.007 ns, total 0.000 ns, 0 endpoints
   FLAT TIMING PASS

Release 2.2 (run release-12)
----------------------------

Run release-12 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit 34bddb9, with its build folder empty at the start.
It ran from 00:04 to 02:51 UTC (10,005 s) and exited 0: both levels
from synthesis to GDS with the partition's abstract, the partition's sign-off
(SIGNOFF PASS), then the top's (SIGNOFF OPEN), then the own checks and their
fault tests. CI (run ci-10) ran beside it at a lower priority. After the
partition passed, ``signoff run signoff/prx_part.toml --release`` on the same
build gave SIGNOFF PASS, 29 checks (run rel12-part-release).

Release-11 (c4573e6) was stopped in the partition's sign-off, after its
mutant check had left survivor 103 (the lane's record of the sample before
held as known), to take in the test that catches it (34bddb9). The top bench
gained two more checks after release-12, at 98956e3, which run top-func-12c
ran with the top's bench, coverage and mutants (run record "Wrong samples and
the flat shift hold, release 2.2").

The final DEFs are those of run trial29 byte for byte (md5 7bf75526 for the
partition, a3b2480a for the top). ``runs/signoff.csv`` holds the run's
figures.

Sign-off of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.036 ns, hold +0.027 ns, drop 0.218%,
       mutants 90% (27 of 30) and 95% (19 of 20), coverage 100% and 100%, bench 15 of
       15, gatesim 24 of 24, power 44.7 mW; ``--release``: SIGNOFF PASS, 29 checks
   * - ``prx_top``
     - SIGNOFF OPEN
     - 27 passed: setup +0.063 ns and hold +0.050 ns in every mode and corner,
       electrical 28 of 28, DRC and LVS clean, crossings, bench 17 of 17, gatesim 24 of
       24, mutants 90% (27 of 30) and 85% (17 of 20), coverage 99.05% and 98.97%, drop
       0.60% (6.53 mV), power 214.1 mW; open the die-area goal and the placement check's
       legal item (a ``tool:`` row)

Open at the top::

   OPEN  placement    2 of 3 items passed, 69 s
           error legal: check_placement gave no verdict; see build/signoff/prx_top/placement/legal.log [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.6661e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, rebuilt, faults, record

The legal item's log holds only
``RESULT 1 vector::_M_range_check: __n (which is 423) >= this->size() (which is 131)``,
so the ``tool:`` row was tried again and stays. ``make own-legal-placement``
in the same run: ``514 row indices, 385 of them given a probe row, 128483
cells`` and ``LEGAL PLACEMENT PASS``.

Own checks of release-12
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` in the same run: the flat timing (FLAT TIMING PASS, every
mode and corner), drop (top 9.58 mV VDD and 8.97 mV VSS against 13.50 mV, both
levels 8.38 mV, IR DROP PASS), current density (19.2% at most, TopMetal2,
CURRENT DENSITY PASS), utilization (top 60.29%, UTILIZATION PASS, with the
partition's 66.52% printed as pending), clock levels (-0.009 to +0.102 ns in
func and bist, CLOCK LEVELS PASS), TopMetal2 spacing, the tap list and the
legal placement, the netlist simulations (X-propagation, March C+ from both
start paths, scan shift and the test-mode sequence), the final netlists'
equivalence, the scan-port proof and the strict antenna check of the top's
GDS (the strict antenna check of the top's GDS (no marker in 31 categories)). Every fault test failed on its fault, as it must.

The flat timing::

   pass: func slow setup slack 0.036 ns, total 0.000 ns, 0 endpoints
   pass: func fast hold slack 0.045 ns, total 0.000 ns, 0 endpoints
   pass: shift fast hold slack 0.033 ns, total 0.000 ns, 0 endpoints
   FLAT TIMING PASS

Release 2.1 (run release-10)
----------------------------

Run release-10 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit 7af9624, with its build folder empty at the start.
It ran from 19:16 to 21:18 UTC (7,211 s) and exited 2: both levels from
synthesis to GDS with the partition's abstract, the partition's sign-off
(SIGNOFF PASS), then the top's (SIGNOFF OPEN), then the own checks and their
fault tests, of which the flat timing failed. CI (run ci-9) ran beside it at a
lower priority. After the partition passed, ``signoff run
signoff/prx_part.toml --release`` on the same build gave SIGNOFF PASS (29
checks).

Two earlier release runs were stopped. Release-8 (50c4abb) found the
partition's die-area goal missed by a core derived from the mended netlist,
and release-9 (58ed8dd) was stopped after the partition's SIGNOFF PASS to take
in the benches' new checks (run record "Design faults at the ports, release
2.1").

The final DEFs are those of run fix-3 byte for byte (md5 0eec639c for the
partition, 42ce6f85 for the top). ``runs/signoff.csv`` holds the run's
figures.

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.032 ns, hold +0.034 ns, drop 0.239%,
       mutants 96.7% (29 of 30) and 95% (19 of 20), coverage 100% and 100%, bench 14 of
       14, gatesim 22 of 22, power 44.3 mW; ``--release``: SIGNOFF PASS, 29 passed
   * - ``prx_top``
     - SIGNOFF OPEN
     - 27 passed: setup +0.049 ns and hold +0.049 ns in every mode and corner,
       electrical 28 of 28, DRC and LVS clean, crossings with the reset entries, bench 17
       of 17, gatesim 24 of 24, mutants 93.3% (28 of 30) and 90% (18 of 20), coverage 99.3%
       and 99.0%, drop 0.55% (5.96 mV), power 212.7 mW; open the die-area goal and the
       placement check's legal item (a ``tool:`` row)

Open at the top::

   OPEN  placement    2 of 3 items passed, 31 s
           error legal: check_placement gave no verdict; see build/signoff/prx_top/placement/legal.log [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.6661e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, rebuilt, faults, record

The legal item's log holds only
``RESULT 1 vector::_M_range_check: __n (which is 411) >= this->size() (which is 131)``,
so the ``tool:`` row was tried again and stays. ``make own-legal-placement``
in the same run: ``514 row indices, 385 of them given a probe row, 129586
cells`` and ``LEGAL PLACEMENT PASS``.

Own checks of release-10
~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` in the same run: drop (top 10.18 mV VDD and 9.54 mV VSS
against 13.50 mV, both levels 10.03 mV, IR DROP PASS), current density (19.0%
at most, TopMetal2, CURRENT DENSITY PASS), utilization (top 60.02%,
UTILIZATION PASS, with the partition's 66.13% printed as pending), clock
levels (+0.024 to +0.089 ns in func and bist, CLOCK LEVELS PASS), TopMetal2
spacing, the tap list and the legal placement, the netlist simulations
(X-propagation, March C+ from both start paths, scan shift and the test-mode
sequence), the final netlists' equivalence, the scan-port proof and the strict
antenna check of the top's GDS (no marker in 31 categories). Every fault test
failed on its fault, as it must.

The flat timing failed one item of twelve::

   pass: func slow setup slack 0.031 ns, total 0.000 ns, 0 endpoints
   pass: func fast hold slack 0.048 ns, total 0.000 ns, 0 endpoints
   fail: shift fast hold slack -0.022 ns, total -0.231 ns, 27 endpoints
   FLAT TIMING FAIL (1 failed)

All 27 ends are ``mcu_tx_data`` outputs. The flat check counts their budget
from the mean clock arrival of both levels' registers (the clock pin of
``u_part1``'s ``store_sum[110]``, 1.457 ns at the fast corner), while the
constraints in the views, which the ECO's hold repair times, take the top's
own mean (``u_core.u_reader.frame_data[25]``, 1.281 ns). A word leaves
``u_link_tx`` 0.28 ns after the clock edge at the fast corner, short of the
later reference. Release 2.0's layout passed the same check (release-7). The
miss stands in ``signoff/pending`` (row ``prx_top-flat-timing``).

Release 2.0 (run release-7)
---------------------------

Run release-7 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit 74e830f, with its build folder empty at the start
and an empty home folder. It ran from 04:06 to 07:27 UTC (12,055 s) and exited 0: both levels
from synthesis to GDS with the partition's abstract, the partition's
sign-off (SIGNOFF PASS), then the top's, then the own checks and their fault
tests. CI (run ci-8) ran beside it at a lower priority for the first hour and
a half. After the partition passed, ``signoff run signoff/prx_part.toml
--release`` on the same build gave SIGNOFF PASS (29 checks).

The partition's final DEF is byte-identical to release-4's and release-6's
(md5 b584abba). The top's (md5 1b00e034) is that of run top-r2-4, the narrow
outline's first complete layout (run record "Top outline, release 2.0").
``runs/signoff.csv`` holds the run's figures: the partition's equal release
1.2's, the top's are new.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.013 ns, hold +0.028 ns, drop 0.239%,
       mutants 100% and 95%, coverage 100% and 100%; ``--release``: SIGNOFF PASS, 29 passed
   * - ``prx_top``
     - SIGNOFF OPEN
     - 27 passed: setup +0.006 ns and hold +0.028 ns in every mode and corner,
       electrical 28 of 28, DRC 3 of 3 (5,645 s) and LVS 11 of 11 clean, bench 17 of 17,
       gatesim 24 of 24, mutants 93.3% (28 of 30) and 90% (18 of 20), coverage 99.3% and
       99.0%, drop 0.58% (6.32 mV), power 213.0 mW; open the die-area goal and the
       placement check's legal item (a ``tool:`` row)

Open at the top::

   OPEN  placement    2 of 3 items passed, 58 s
           error legal: check_placement gave no verdict; see build/signoff/prx_top/placement/legal.log [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 7.6661e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 27 passed; open: placement, goals; not applicable: lock, frozen, rebuilt, faults, record

The legal item's log holds only
``RESULT 1 vector::_M_range_check: __n (which is 514) >= this->size() (which is 131)``.
``make own-legal-placement`` in the same run: ``514 row indices, 385 of them
given a probe row, 129398 cells`` and ``LEGAL PLACEMENT PASS``.

Own checks of release-7
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` in the same run: flat timing (setup +0.006 ns in func at
the slow corner, hold +0.028 ns in func at the fast corner, FLAT TIMING
PASS), drop (top 10.61 mV VDD and 8.55 mV VSS against 13.50 mV, both levels
8.80 mV, IR DROP PASS), current density (19.1% at most, TopMetal2, CURRENT
DENSITY PASS), utilization (partition 65.93%, top 60.01%, UTILIZATION PASS),
clock levels (+0.018 to +0.115 ns in func and bist, CLOCK LEVELS PASS),
TopMetal2 spacing, the tap list and the legal placement (own-layout: every
check passed), the netlist simulations (X-propagation, March C+ from both
start paths, scan shift and the test-mode sequence), the final netlists'
equivalence, the scan-port proof and the strict antenna check of the top's
GDS (no marker in 31 categories, 3,380 s on two threads). Every fault test
failed on its fault, as it must.

Release 1.2 (run release-6)
---------------------------

Run release-6 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12``
in a clean clone of commit a081727, with its build folder empty at the start
and an empty home folder. It ran from 15:56 to 18:36 UTC (about 9,600 s):
both levels from synthesis to GDS with the partition's abstract, the
partition's sign-off (SIGNOFF PASS at 16:44), then the top's, then the own
checks and their fault tests. ``make signoff`` exits 2, because the top's
die-area goal and the own utilization check are open. Commit a081727
differs from release 1.1's commit 3170517 in the sign-off order (the top
after the partition, so that its LVS finds the partition signed off), the
ECO's shared step, the shared bench code and the ``bist_end_gap`` case; its
flow, constraints and RTL are those of 3170517.

Both levels' final DEFs are byte-identical to those of release-4 (the
partition, md5 b584abba) and release-5 (the top, md5 6029fdcb), so this run
rebuilt release 1.1's layout from a clean checkout in one go.
``runs/signoff.csv`` holds its figures, which equal the committed ones.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.013 ns, hold +0.028 ns, drop 0.239%,
       mutants 100% and 95%, coverage 100% and 100%
   * - ``prx_top``
     - SIGNOFF OPEN
     - 28 passed: setup +0.063 ns and hold +0.047 ns in every mode and corner,
       electrical 28 of 28, DRC 3 of 3 (6,253 s) and LVS 11 of 11 clean (the partition
       passed in its own report), bench 17 of 17, gatesim 24 of 24, mutants 93.3% (28 of
       30) and 90% (18 of 20), coverage 99.3% and 99.0%, drop 0.67%; open the die-area
       goal

Open at the top::

   OPEN  goals        4 of 5 items passed, 0 s
         fail die_area_um2: 7.8277e+06 (at most 7.535e+06) [open: ...]
   SIGNOFF OPEN prx_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

The top's surviving mutants are 19, 29, 96 and 104, with the reasons of
release 1.1 below; mutant 12 is caught by ``bist_end_gap``.

Sign-off summaries of release-6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The summary lines of both levels from the run's log (``make signoff``'s
output), the partition's first; the lock check's line, which is not
applicable in a clone outside the project's working folder, is left out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  placement    3 of 3 items passed, 571 s
   PASS  grid         7 of 7 items passed, 629 s
   PASS  lvs          10 of 10 items passed, 875 s
   PASS  macros       7 of 7 items passed, 996 s
   PASS  crossings    7 of 7 items passed, 1001 s
   PASS  bench        12 of 12 items passed, 1256 s
   PASS  coverage     6 of 6 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1291 s
   PASS  rtl          6 of 6 items passed, 1300 s
   PASS  power        3 of 3 items passed, 1335 s
   PASS  parasitics   3 of 3 items passed, 1344 s
   PASS  electrical   28 of 28 items passed, 1344 s
   PASS  corners      15 of 15 items passed, 1346 s
   PASS  slack        63 of 63 items passed, 1346 s
   PASS  exceptions   3 of 3 items passed, 1519 s
   PASS  clocks       15 of 15 items passed, 1519 s
   PASS  constrained  26 of 26 items passed, 1519 s
   PASS  sdc          32 of 32 items passed, 1521 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  mutants      2 of 2 items passed, 1604 s
   PASS  gatesim      18 of 18 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 2076 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  bench        17 of 17 items passed, 120 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  antenna      1 of 1 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  macros       11 of 11 items passed, 306 s
   PASS  crossings    15 of 15 items passed, 318 s
   PASS  coverage     12 of 12 items passed, 326 s
   PASS  parasitics   3 of 3 items passed, 342 s
   PASS  electrical   28 of 28 items passed, 343 s
   PASS  slack        72 of 72 items passed, 352 s
   PASS  corners      15 of 15 items passed, 352 s
   PASS  rtl          6 of 6 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 795 s
   PASS  exceptions   3 of 3 items passed, 813 s
   PASS  constrained  26 of 26 items passed, 815 s
   PASS  clocks       27 of 27 items passed, 815 s
   PASS  power        5 of 5 items passed, 825 s
   PASS  sdc          34 of 34 items passed, 875 s
   PASS  routing      6 of 6 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1211 s
   PASS  lvs          11 of 11 items passed, 1458 s
   PASS  drc          3 of 3 items passed, 6253 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        4 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prx_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

Own checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-own`` of commit a081727 gave the figures of release-5 in every
row of the table of release 1.1 below: flat timing (setup +0.013 ns, hold
+0.028 ns in func fast and +0.020 ns in shift fast), clock levels (+0.012 to
+0.091 ns), drop (top VDD 11.43 mV, VSS 9.06 mV; both levels 8.37 and
8.84 mV), density (26.3% at most), scan shift, four-state reset, March C+ from
both paths, equivalence, TopMetal2 spacing, the tap list and the scan-port
proof pass, and every fault test fails as it must. The utilization check
fails as before (top free area 57.18%, partition 65.93%).

After the run
~~~~~~~~~~~~~

Later commits add checks and mend tests; none changes the RTL, the flow or
the constraints, so the layout of release-6 stands for them.

* Run antenna-1 is ``make own-antenna`` (commit e001c70) on release-6's top
  GDS: the stricter copy of the kit's antenna deck found no marker in 31
  categories (2,820 s with two threads).
* The top's four-state bench (commits 15862e2 and 82c9423) passes on
  release-6's netlists, and its two faults fail as they must; the model's
  guard check (commit 3f4c947) passes ``make model`` with its new fault, and
  ``make cases`` gives the committed cases.
* Run head-own-1 is ``make -j3 signoff-own`` of commit 62d0eed on release-6's
  build, from 18:37 to 19:30 UTC: every own check passes but utilization
  (57.18%, as in release-6), the antenna check included (no marker, 3,187 s
  with two threads), and all 14 fault tests fail as they must, the top
  four-state bench's two new ones among them; it exits 2 on the utilization
  check alone.

Not run
~~~~~~~

* ``signoff run --release``, since the top's die-area goal is open.

Release 1.1 (runs release-4 and release-5)
------------------------------------------

Release 1.1 comes from two runs on one build.

Run release-4 is ``make -j3 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=6``
in a clean clone of commit 6be777f, with its build folder empty at the start.
It ran from 11:14 to 12:29 UTC: both levels from synthesis to GDS, the views,
and the sign-off of both levels side by side. The partition gave SIGNOFF PASS
(28 checks). The top failed its electrical check on 22 scan-enable pins
(2.75 ns against 2.51 ns at the slow corner, run record "Top fourth pass"),
and its LVS stopped on ``prx_part``, whose sign-off had not ended yet (make
started both at once). With ``-j3`` the own checks also started beside
sign-off, so the drop check found no power figures and took an estimate. The
top's run was stopped in its DRC, once the slew repair was found.

Run release-5 is commit 3170517 on a copy of release-4's build: ``make
gds-prx_top`` redid only the top's finish and GDS stages (the slew repair),
then ``make signoff-prx_top SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` and
``make signoff-own`` ran after the partition's sign-off of release-4. Its
sign-off ran from 12:35 to 14:31 UTC (DRC 6,666 s). ``make signoff`` now runs the own checks after sign-off
(commit 7705ace).

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS (release-4)
     - 28 passed, DRC and LVS clean; setup +0.013 ns, hold +0.028 ns, drop 0.239%
   * - ``prx_top``
     - SIGNOFF OPEN (release-5)
     - 28 passed: setup +0.063 ns and hold +0.047 ns in every mode and corner,
       electrical 28 of 28, DRC 3 of 3 and LVS 11 of 11 clean, mutants 90%/90%, gatesim 22 of 22,
       drop 0.67%; open the die-area goal

Open at the top::

   SIGNOFF OPEN prx_top (not signed off): 28 passed; open: goals
   OPEN  goals        4 of 5 items passed
         fail die_area_um2: 7.8277e+06 (at most 7.535e+06)

Own checks of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

From release-5, except where a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - Scan shift, both levels
     - pass
     - 8 chains of 3,242 or 3,243 flops through the top's final netlist
   * - Four-state reset
     - pass
     - 4,727 control samples of the top, 0 unknown
   * - Memory BIST, final netlists
     - pass
     - March C+ on 24 macros from the TAP and from a packet, done after 7,303 cycles
   * - Equivalence, final netlists
     - pass
     - both levels equivalent
   * - Flat timing
     - pass
     - setup +0.013 ns (func, bist, slow); hold +0.028 ns (func, bist, fast), +0.020 ns
       (shift, fast), +0.100 ns (slow)
   * - Clock levels
     - pass
     - partitions +0.012 to +0.091 ns from the top's mean at the slow corner (limit 0.130)
   * - Static drop, both levels, 1.25 times the workload
     - pass
     - top VDD 11.43 mV, VSS 9.06 mV (limit 13.50 mV); both levels 8.37 and 8.84 mV
       (limit 21.60 mV, 2% of VDD)
   * - Current density
     - pass
     - worst 26.3% of the LEF limit (Metal5, a north VDD strap at x = 3100.8 um)
   * - Utilization
     - fail
     - partition 65.93%; top free area 57.18% (58.5 to 61.5%)
   * - TopMetal2 spacing, tap list
     - pass
     - 12 of 12 taps as the integration notes list them
   * - Scan port proof
     - pass
     - ``scan_in`` reaches no register with ``scan_en`` at 0, ``scan_out`` from 8 registers
   * - Views
     - pass
     - ``make views check-views`` on both levels, the top's slow arcs within 50 ps

Every fault test failed as it must. The own checks of release-5 that do not
read sign-off's power ran beside its sign-off, and the drop, density and
their fault tests after its power check. ``make signoff-own`` then ran all of
them again after sign-off, from 14:31 to 14:39 UTC, with the same results; it
exits 2 on the utilization check alone.

Memory BIST excerpt of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/own_sim/prx_top/bist_tap.log`` (netlists of release-5)::

   mbist: 3145.7 ns: 1 written to BIST_CTRL at Update-DR
   mbist: 53166.2 ns: poll 20: TAP busy 0 done 1 passed 1 fail bits 000000 | link busy 0 done 1 passed 1 link up 1 fail bits 000000
   mbist: done first read 7303 clk_smp cycles after the start, in poll 20
   mbist: started by tap, 20 polls, 0 frames on mcu_tx, 0 errors
   MBIST PASS

Mutants of the top of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

27 of 30 caught (2 proved equivalent) and 18 of 20 in control logic (2 proved
equivalent). Mutants 21 and 22 of release-1 are caught by ``bist_end`` and
``full_scale``. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Reason
   * - 12
     - ``prx_core.sv:187``, ``pending[1]`` stuck at 1 in the drop signal of the loop fix
     - A clear with no window partly in then breaks the loop's chain too. Both BIST-end
       cases end the run between the partitions' arrivals of one window, so none tells it
       apart. ``bist_end_gap``, added after the run (commit 19d4ac3), catches it (run
       head-func-1)
   * - 19
     - ``prx_sram_1p64x64.sv:104``, the clear of ``bist_fail`` stuck at 0
     - Only a defective macro sets the bit; the bench's macro models are fault-free, and
       the stuck-cell netlist runs take this branch
   * - 29
     - ``prx_bist_ctrl.sv:81``, ``busy_seen[1]`` inverted
     - Ends BIST one cycle late in some runs; the specification fixes no cycle for it
   * - 96
     - ``prx_part_cfg.sv:70``, ``ready_seen_q`` of ``u_part1`` stuck at 1
     - Seen only if the drop counter changes in the two cycles after a commit, for which
       the specification gives no cycle
   * - 104
     - ``prx_sram_2p256x32.sv:102``, ``bist_wen`` stuck at 0 in macro 3's read path
     - Nothing samples the macro's output during BIST writes, and March C+ ends on a read

After the run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run head-func-1 is ``signoff run`` with ``--only design,bench,coverage,mutants``
on commit bfaff05, after the shared bench code and ``bist_end_gap``: both levels'
benches pass (top 17 of 17 items), the top's coverage is 99.3% of lines and
99.0% of branches, and its mutants 28 of 30 (mutant 12 caught by
``bist_end_gap``) and 18 of 20. The partition's bench passes 12 of 12 items, with coverage of 100% and 100% and mutants 100% and 95%.

Not run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

* ``signoff run --release``, since the top's die-area goal is open.
* A clean-checkout run of commit 3170517 in one go; release-4 was one of
  6be777f, and release-5 redid the top's finish stage on its build.

Release 1.0 (run release-1)
---------------------------

Run release-1 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 0279183, with its build folder empty at the start: both levels from
synthesis to GDS, the sign-off command on each level with ``--record``
(8 cores), then the own checks and their fault tests (``make signoff-own``).
It ran from 04:42 to 08:02 UTC (12,019 s) and exited 2, since the top and the own checks fail. It rebuilt the partition's layout of
partition-full-2 and the top's of top-route-9 to the same DEF and netlist.
``runs/signoff.csv`` holds its figures.

Sign-off of release-1
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Verdict
     - Checks
   * - ``prx_part``
     - SIGNOFF PASS
     - 28 passed, DRC and LVS clean; setup +0.013 ns, hold +0.028 ns, drop 0.239%
   * - ``prx_top``
     - SIGNOFF FAIL
     - 25 passed, DRC (6,754 s) and LVS clean, antennas, hold, drop 0.63%, clocks,
       exceptions, equivalence, gatesim 16 of 16, mutants 86.7%/90%, coverage
       99.4%/99.1%; failed crossings and electrical; open slack and goals

The two failures were of the configuration, not the layout:

* ``crossings``: the false paths from the scan inputs in func and bist made
  sign-off count them as asynchronous, with no ``[[crossing]]`` entry (8
  crossings into the partitions' ``scan_in``). A static entry with the scan
  port proof as its reason was added (commit 2e4b605); run on the same build,
  the check passes 15 of 15 (run release-cross).
* ``electrical``: every slew, load and fanout passed, so the pending row of
  the check failed as stale ("nothing fails under the pending row"). The row
  is gone (commit 2e4b605); run on the same build without it, the check
  passes 28 of 28 (run release-elec).

Open at the top:

::

   OPEN  slack  70 of 72: setup -0.17472 ns func/bist slow,
         u_command.state[0] to u_core.u_writer.bist_discard_count[7];
         17 of 14757 endpoints miss, by 0.8419 ns in all
   OPEN  goals  4 of 5: die_area_um2 7827684 (at most 7535000)

Own checks of release-1
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - Scan shift, both levels
     - pass
     - 8 chains of 3,240 or 3,241 flops through the top's final netlist
   * - Four-state reset
     - pass
     - 4,727 control samples of the top, 0 unknown
   * - Memory BIST, final netlists
     - pass
     - March C+ on 24 macros from the TAP and from a packet, done after 7,303 cycles
   * - Equivalence, final netlists
     - pass
     - ``prx_part`` 1,862 and ``prx_top`` 2,992 compare points
   * - Flat timing
     - fail
     - setup -0.175 ns (func, bist, slow); hold -0.003 ns on 4 endpoints (shift, fast);
       func hold +0.005 ns
   * - Static drop, both levels, 1.25 times the workload
     - pass
     - top VDD 13.34 mV, VSS 12.97 mV (limit 13.50 mV); both levels 9.62 and 10.71 mV
       (limit 21.60 mV, 2% of VDD)
   * - Current density
     - pass
     - worst 17.3% of the LEF limit (TopMetal2 south VSS trunk at the 50% tap)
   * - Utilization
     - fail
     - partition 65.93%; top free area 57.05% (58.5 to 61.5%)
   * - Clock levels
     - fail
     - ``u_part3`` registers 0.141 ns before the top's mean, slow corner (limit 0.130)
   * - TopMetal2 spacing, tap list
     - pass
     - 12 of 12 taps as the integration notes list them
   * - Scan port proof
     - pass
     - ``scan_in`` reaches no register with ``scan_en`` at 0, ``scan_out`` from 8 registers

Every fault test failed as it must but one: ``test-own-via-units`` asked the
per-area reading to fail TopVia1 too, which it did only at the estimated power
of top-route-8. The test now holds Via1 of both levels (commit 1e001ef) and
passes on this build. ``make views check-views``, ``make test-check-views``
and ``make test-flow-checks`` were run on this build afterwards and pass.

Memory BIST excerpt of release-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``build/own_sim/prx_top/bist_tap.log`` (netlists of this run)::

   mbist: 3145.7 ns: 1 written to BIST_CTRL at Update-DR
   mbist: 53166.2 ns: poll 20: TAP busy 0 done 1 passed 1 fail bits 000000 | link busy 0 done 1 passed 1 link up 1 fail bits 000000
   mbist: done first read 7303 clk_smp cycles after the start, in poll 20
   mbist: started by tap, 20 polls, 0 frames on mcu_tx, 0 errors
   MBIST PASS

The stuck-cell runs set exactly bit 11 (``u_part2``, accumulator macro 1)
and bit 22 (result macro 2), read through the TAP and the link, from both
starts, and each stuck run checked as clean fails.

Mutants of the top in release-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

26 of 30 caught (2 proved equivalent) and 18 of 20 in control logic. The
survivors, and why no test catches them:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Reason
   * - 18
     - ``prx_sram_1p64x64.sv:104``, the clear of ``bist_fail`` stuck at 0
     - Only a defective macro sets the bit; the bench's macro models are fault-free, and
       the stuck-cell netlist runs take this branch
   * - 21
     - ``prx_core.sv:215``, the late arrivals' mask of a cut window inverted
     - No test: the reference model ends every BIST at one edge, so no case cuts a
       window at a BIST end (Design review, T1)
   * - 22
     - ``prx_track_port.sv:49``, bit 20 of bin 3's magnitude from ``u_part3`` stuck at 0
     - No test yet: no case gives bin 3 of ``u_part3`` a magnitude of 2\ :sup:`20` or more
   * - 29
     - ``prx_bist_ctrl.sv:81``, ``busy_seen[1]`` inverted
     - Ends BIST one cycle late in some runs; the specification fixes no cycle for it
   * - 96
     - ``prx_part_cfg.sv:70``, ``ready_seen_q`` of ``u_part1`` stuck at 1
     - Seen only if the drop counter changes in the two cycles after a commit, for which
       the specification gives no cycle
   * - 104
     - ``prx_sram_2p256x32.sv:102``, ``bist_wen`` stuck at 0 in macro 3's read path
     - Nothing samples the macro's output during BIST writes, and March C+ ends on a read

Mutant 4 of the earlier draw (the TAP losing a start) is caught by
``+test=tap``.

Not run in release-1
~~~~~~~~~~~~~~~~~~~~

* ``signoff run --release``, since the top is open.
