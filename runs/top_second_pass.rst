Top second full pass
====================

Layout top-route-8 is the top routed to GDS on the outline frozen at RTL
freeze (3907.20 x 2003.40 um), by the flow of the record "Top timing on the
trial outline" (commit b5a5675: estimate hook, test nets repaired, cells kept
in their fences, partition clock pins balanced, diodes at the partition
inputs, a free site beside every cell, Metal5 stripes of 2.0 um), with the
fast-corner hold repair added to its ECO (commit f3e3506). Both stages ran
at 8 threads from the partition's abstract of partition-full-2.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Setup (ns)
     - Other
   * - Global placement, detailed placement
     - -0.356, -0.757
     - 52.0% of the free area
   * - Clock tree
     - +0.019
     - one delay buffer ahead of each partition clock pin; partitions' registers
       within 0.032 ns of the top's mean
   * - Global route: first, after repair, after reroute
     - -0.408, -0.160, -0.278
     - 4 tracks of overflow on the first pass; 1,312 diodes
   * - Detailed route
     - n/a
     - 24,669 violations in the first iteration, 0 at the end; 0 antennas, 0 markers
   * - ECO, extracted
     - -0.297 to -0.265
     - hold -0.012 to +0.091 ns (slow), +0.031 ns (fast)
   * - Finish
     - -0.265 (TNS -4.771)
     - hold +0.091 ns (slow)

The finish stage first stopped on its own clock check, which took the SRAM
clock pins of result macro 3, at 3.27 ns on the 6.51 ns clock, for falling-
edge ones and read them 2.95 ns early; the check now moves an arrival half a
period only where that lies nearer the clock's median (commit 27594ea), and
reads +0.305 ns against the limit of 0.5 ns. The finish stage, GDS and
picture of top-route-8 were then run by the commands of the make rules,
since the build's stamps had changed with that fix; the clean-clone CI
rehearsal below rebuilds the same stages with make.

Sign-off before the hold repair (top-full-2)
--------------------------------------------

The whole sign-off run on top-route-8 before the ECO's hold repair (commit
27594ea) gave: setup -0.322 ns at the slow corner on 56 of 14,701 endpoints
(top-full-1: -2.061 ns on 615); hold -0.0117 ns at the fast corner and
-0.0146 ns at the slow corner on 2 to 5 endpoints into the result buffer's
write data; 15 pins over the slew limit (top-full-1: 120) and none over the
load limit (top-full-1: 116); no antenna violation, so its pending row had
to go (top-full-1: 7 nets into cfg_wdata). Drop (PASS), clocks, crossings,
equivalence, netlist simulations, mutants and routing passed. It was stopped
in its DRC and LVS checks, after 30 minutes, to run again on the layout with
the hold repair; it has no record of its own in ``runs/signoff.csv``.

Sign-off (top-full-3)
---------------------

``signoff run signoff/prx_top.toml -D build=build -j 7 --record`` on
top-route-8 with the hold repair:

SIGNOFF OPEN, 27 checks passed in 124 minutes; open: slack, electrical and
goals; not applicable: frozen, rebuilt, faults and record. It wrote its 17
figures to ``runs/signoff.csv`` (setup -0.334 ns, hold +0.010 ns, 212.8 mW,
845,030 um² of cells, 7.19 m of wire).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Result (excerpt of the report)
   * - slack
     - ``fail setup/func/slow_1p08V_125C: -0.33401 ns (at least 0), u_part3/trk_valid to
       u_core.pending[2]$_DFF_PP0_/D; 72 of 14701 endpoints miss, by 6.556 ns in all``, the
       same in bist; ``fail min_period/func/slow_1p08V_125C: -0.05165 ns, u_part0/clk_smp``.
       Hold passes in every mode and corner (top-full-2: -0.0146 ns).
   * - electrical
     - ``fail slew/func/slow_1p08V_125C: 18 pins over; worst
       u_core.g_bin[2].u_cordic.vector_z[1]$_DFF_P_/RESET_B 3.865 ns (at most 2.507)``;
       ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5397/X 331.4 fF
       (at most 300)``; result macro 1's ``B_ADDR[1]`` 0.624 ns at the typical corner (at most
       0.476) and 0.531 ns at the fast one (at most 0.38)
   * - goals
     - ``fail bench_electrode_ksps: 2400 (at least 4800)``, the one-lane rate
   * - antenna
     - PASS (top-full-1: 7 nets into ``cfg_wdata``, up to a ratio of 237)
   * - drc
     - PASS in 6,961 s, with the partitions and the SRAMs as checked black boxes and no
       density rules
   * - lvs, ir, clocks, crossings, equiv, gatesim, mutants, coverage, routing
     - PASS; drop 0.53% on VDD and 0.61% on VSS

The worst setup path leaves u_part3's ``trk_valid`` at 3.73 ns (its clock pin
at 1.55 ns behind one balancing buffer, and 2.18 ns inside the partition)
and crosses the strip through the selection logic, where four buffers drive
190 to 460 fF, to ``pending[2]``.

Own checks
----------

``make own-layout`` items on top-route-8 with the hold repair:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Flat timing
     - FAIL: setup -0.265 ns at the slow corner in func and bist (93 endpoints); hold
       -0.017 ns at the fast corner in func and bist (8 endpoints, from the ``afe_electrode``
       ports to the partitions' input registers) and -0.039 ns in shift (36 endpoints, from
       the TAP's ports and into the reset synchronizers of ``tck`` and ``clk_sys``). The
       slow corner's hold passes (top-route-7: -0.031 ns).
   * - Clock levels
     - PASS: the partitions' registers within 2% of the period of the top's mean in every
       mode and corner (top-route-7: 0.31 to 0.38 ns early)
   * - Static drop, both levels, 1.25 times peak
     - PASS: 13.23 mV on VDD and 12.72 mV on VSS in the top against 13.50 mV (top-route-7:
       15.37 and 15.16 mV)
   * - Current density
     - PASS: 45.7% at most, a Metal5 stripe over the result buffer; TopVia2 26.9%
   * - Utilization
     - FAIL: 55.5% of the top's free area used by cells and macros, against 58.5% to 61.5%
   * - TopMetal2 spacing
     - PASS

The top's power at the sign-off's workload is 212.8 mW (top-full-1:
214.1 mW), and its grid is the one of top-route-7 but for the Metal5
stripes over the result buffer; why its drop fell below the limit was not
analysed.

CI rehearsal
------------

``bash .ci/run`` in a clean clone of commit 2cde580 with an empty HOME
(``env -i`` with PATH, PDK_ROOT, FLOW_HOME and PYTHON_EXE): 15 steps passed,
0 failed, in 60 minutes. Its top, rebuilt by make from the committed files,
gave the same figures as top-route-8 at every stage, and the same routed DEF
(but for its date line) and netlist.
