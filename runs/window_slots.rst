Wrong samples and the flat shift hold, release 2.2
==================================================

Two faults remained in release 2.1. Wrong samples that made more burst ends
than bursts moved a partition's windows for good, and the flat timing across
both levels missed hold in scan shift. Both mends went into one layout pass
of both levels on release 2.1's outlines.

Wrong samples and the windows
-----------------------------

Release 2.1 counted a lane's window in burst ends. The held-sample framing
ends one burst for one wrong sample in any position, but two patterns still
made extra ends: a wrong eighth sample that carries the next burst's index
(five ends for four bursts, so the partition closed its windows 8 cycles
earlier per error) and two wrong samples in a row with other indices (four
ends for one burst, 24 cycles per pair). A few of them on one lane left every
later frame with that partition's report of another window.

A lane now counts its windows in slots of eight valid samples. Wrong indices
take the place of samples, so they cannot move a slot boundary unless they
look like a change of electrode; a change (two samples in a row of another
index) moves the boundary to the change and ends the slot early where its
burst came short, so a short burst still counts as one; a change whose
electrode of the slot before returns within two samples is taken back. A
window closes with the first burst that ends at or after its last slot, so
every close comes with the window's last burst, and a clean stream closes at
the same edges as before. A first sample that repeats the electrode of the
complete burst before is now that burst's overflow, not a wrong first sample
of the next burst, so a wrong eighth sample with the next index no longer
costs the burst after the next one (specification, "Lanes and bursts").

Before the RTL, the rule was chosen on a model of the slot count over every
single wrong sample (8 positions by 6 indices), every pair of wrong samples
(7 positions, 36 index pairs), every run of three, and bursts with 1 to 7
samples lost, one fault in 30 bursts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pattern
     - Burst ends (release 2.1)
     - Slot count (release 2.2)
   * - One wrong sample, any position and index
     - one extra end for a wrong eighth with the next index
     - exact in all 48
   * - Two wrong samples, different indices
     - up to three extra ends
     - exact in all 252
   * - Two wrong samples, one index
     - up to two extra ends
     - exact but at samples 1-2, 2-3 and 7-8 (one slot more)
   * - Three wrong samples, different indices
     - up to four extra ends
     - exact in all 720
   * - Burst with 2 to 8 of its samples
     - exact
     - exact
   * - Burst with one sample
     - exact
     - not counted (one slot less)

The exploration was a scratch script outside the repository; the rule that it
chose is the model's ``Slots`` class (``model/partition.py``), whose
self-test checks 27 wrong eighths, 9 wrong pairs, 6 pairs of one index and 20
short bursts (every close at offset 0) and fails with the slot count or the
take-back removed (``make model``, injections ``slots`` and ``repeat``; the
take-back removed moves the closes by up to 96 cycles).

Testbench runs
~~~~~~~~~~~~~~

Each run is ``signoff run --only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - RTL
     - Result
   * - bench28-part-old
     - release 2.1 (7c22504)
     - 11 of 15 items: ``wrong_pattern`` fails (BENCH FAIL cycle 4264: a report
       holds the markers of another window); ``bursts``, ``bist`` and ``storm``
       fail on the references that follow the slot count
   * - bench28-top-old
     - release 2.1 (7c22504)
     - 15 of 17 items: ``wrong_lane`` fails (smp cycle 52174: frame 2 mixes
       windows, sweeps 4 to 4 from partition 0 against 4 to 5 from the
       others); the bursts case fails at frame 0/3 word 19, whose two wrong
       samples in a row moved the windows
   * - bench28-part-new3
     - mended (091c6f9)
     - 15 of 15; ``wrong_pattern``: 27 wrong eighths, 9 wrong pairs and 6 pairs
       of one index in 52 sweeps, 26 windows, every ``trk_valid`` 0 cycles
       from a clean lane's
   * - bench28-part-new4
     - mended (34bddb9)
     - 15 of 15, with the bursts run's restart on one sample of electrode 0
       (below)
   * - bench28-top-new
     - mended (40605ef)
     - 17 of 17; ``wrong_lane``: 27 wrong eighths and 9 wrong pairs on
       partition 0's lane up to burst 2580, 25 frames, none mixing windows
   * - top-func-12c
     - mended (98956e3)
     - 17 of 17; ``wrong_lane`` adds 12 short bursts and 8 wrong eighths two
       bursts before the marker on every partition's lane 0, up to burst 4513:
       39 frames, none mixing windows

Mutants answered with tests. Trial29's partition mutants left 103 (the
lane's record of the sample before held as known): the bursts run now
restarts lane 0 after a reset with one sample of electrode 0, the index that
record holds from the reset, then electrode 1, and release-12's partition
mutants no longer leave it. Release-12's top mutants left 1 (the overflow
flag held at 0 in ``u_part2``): ``wrong_lane``'s wrong eighths two bursts
before the marker catch it at 98956e3 (top-func-12b and -12c; on partition 0
alone, top-func-12, they could not, since the mutant sits in one partition).
Top survivor 90 (the wrapped flag held at 1 in ``u_part1``) stays: with the
short bursts on every partition at once, its run's frames show no drift
(top-func-12c), so the mutant does not act as a flag held at 1 would on
these bursts, which the model of the slot count shows losing a slot for each;
it is listed in the release notes. Partition survivors 19, 21 and 28 sit in
the waiting close, which no port can reach now.

The storm run keeps its stimulus, one-sample bursts with a marker burst, but
a storm window is now as long as a clean one (1,016 one-sample bursts and the
marker burst): every storm window must close on time and report its marker
alone, since no window can now be shorter than its dumps and report, and no
close waits.

The flat shift hold
-------------------

Release-10's flat timing missed hold in shift at the fast corner at 27
``mcu_tx_data`` outputs, by up to 0.022 ns. The flat check counts the output
budgets from the mean clock arrival of both levels' registers; the views, and
so the ECO's hold repair, from the top's own mean, which lay 0.18 ns earlier
there. The top's last ECO repair now gives every output in shift a second hold
requirement, later by the difference of the two means. The partitions'
registers count at their clock pin's arrival plus their mean arrival from
the pin, which each timing view's session writes beside the view. On trial29
the ECO computed 0.014 ns (the layout's levels lay closer than release-10's),
and a flat session read the top's 6,496 registers at a mean of 1.331 ns and
the partitions' 19,820 at 1.383 ns (shift, fast, late arrivals), 0.040 ns
apart.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Run
     - Level
     - Result
   * - trial28
     - both
     - The mended RTL through release 2.1's flow. Partition: finish stage setup
       -0.128 ns (ECO extraction -0.220 ns), from the SRAM wrappers' read-data
       registers (a size-1 flop driving 0.107 pF, clocked 0.23 ns after the
       capture) through the accumulator's adder to ``store_sum``. Top on that
       partition: -0.081 ns, the NCO phase broadcast to partition 3's
       repeater
   * - trial28b
     - prx_part
     - ECO setup repair on trial28's routed partition. Sizing alone: finish
       -0.073 ns, and sizing the read-data registers made their clock leaf
       0.08 ns later. Sizing and buffering with the registers kept: +0.013 ns;
       the same to a margin of 0.12 ns: -0.007 ns; in three rounds, each on
       the extraction of the last: +0.036 ns (kept)
   * - trial29
     - both
     - The committed flow (a2dece9 with the benches of 091c6f9). Partition:
       sign-off slack and electrical pass, setup +0.036 ns, hold +0.027 ns.
       Top: the last hold repair, timed at the fast corner alone, put a
       buffer on the trunk of the BIST background's broadcast, and the finish
       stage missed setup by 0.122 ns into ``g_macro[3].u_sram.background_d1``;
       with the functional slow corner as a scene of that repair, +0.062 ns.
       Sign-off slack and electrical pass, setup +0.063 ns, hold +0.050 ns.
       ``make own-flat-timing``: FLAT TIMING PASS, shift fast hold +0.033 ns.
       Utilization: partition 66.52% (pending), top 60.29%

Release
-------

Release-11 (c4573e6) was stopped in the partition's sign-off to take in the
test for survivor 103. Release-12 rebuilt trial29's layouts byte for byte
from a clean checkout of 34bddb9 and signed them off (record "Release run").
