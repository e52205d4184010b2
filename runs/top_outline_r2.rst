Top outline, release 2.0
========================

Release 1.2 left the top on the frozen outline of 3907.20 x 2003.40 um, whose
final layout used 57.18% of its free area (run release-6), under the band of
58.5% to 61.5%, while 145,932 um² of that free area were side margins that
hold no cell. The fifth attempt showed that the side straps' current can go
into the ring's TopMetal1 sides and that shared tie cells save about
29,500 um², and that the die-area goal and the band cannot both be met. This
attempt lays the top out on the narrow outline of the specification ("Narrow
outline"): the compact width, the height that 60% of the final cell area
gives, and release 1.2's settings otherwise. It would be frozen if the global
route had no overflow after the tree and setup at the global route came
within 5% of the period (0.33 ns). Run top-r2-4 met both and routed clean, and
the release run release-7 rebuilt it from a clean checkout byte for byte.

Runs top-r2-1 to top-r2-4 took release-6's top netlist, the partition's final
layout and its abstract, and ran the top's stages at 8 threads in a folder of
their own.

The outline
-----------

The floorplan stage derives it (``make TOP_OUTLINE=narrow``, now the
default). Its report on release-7::

   outline change   width rounded up from 3826.40 um to 3826.56 um, whole sites
   outline change   height rounded from 2004.39 um (514.261 rows) to 2003.40 um (514 rows)
   free area (um2)                            2060854
   free area utilization expected final (%)   60.1

The final cell area of 853,673 um² is release-6's final standard cells less
the 29,321 um² that tie sharing saved on top-r2-1's placement. Runs top-r2-2
to top-r2-4 measured 29,357 and 29,372 um² on later placements, which give the
same 514 rows.

Runs
----

top-r2-1 (result pairs 20 um apart, as in release 1.2) overflowed Metal2 by
one track on 9 gcell edges after the tree, all in the two gaps within the
result pairs, at x = 1037 to 1058 um and 2765 to 2786 um, from y = 1828.8 to
1872.0 um. The nets there are the finger-touch bus's bits from the first
stages above channels 0 and 2, which climb through the gaps to the second
stage in the central gap, and their placement buffers. The first stages sit
right under those gaps, as on the frozen outline, but the narrower strip is
fuller. The fix widens the gaps to 40 um (``result_pair_space``)::

   groute: 9 congested gcell edges left by the global route
   9_groute: setup WNS -0.121 ns, TNS -0.198 ns, hold WNS 0.103 ns

top-r2-2 (gaps of 40 um) had no overflow after the tree or at the end of the
global route, and setup -0.003 ns there. Its detailed route left two
TopMetal1 spacing violations, both on VSS, at x = 3066.25 to 3067.32 um on the
south and north edges: the bridge over the outer trunk's break at the 80% taps
ended 1.07 um from a VSS strip strap. The taps move with the die width (80% of
80.64 um) and the straps with the partition row (40.32 um), so the two came
24.2 um closer than on the frozen outline. The bridges now reach over a VSS
strap that ends closer than the spacing of 1.64 um, on every outline; the
frozen outline has no such strap and is built as before.

top-r2-3 (the bridges mended) routed with no violation and setup +0.017 ns on
the router's estimate, but the ECO read -0.717 ns on the extraction. The worst
path runs from ``u_tx_fifo.wr_gray[2]`` at x = 3429 um west to logic at
x = 770 um and back east to ``u_writer.bist_discard_count[7]`` at
x = 2923 um, on two wires of 0.41 and 0.44 pF. Its two rounds left
-0.229 ns, and the finish stage stopped on a net over the fanout limit::

   eco: round 2, setup WNS -0.426 ns before, -0.229 ns after; slow hold WNS 0.129 ns before, 0.128 ns after; fast hold WNS 0.031 ns after
   finish: 1 nets over the fanout limit of 8, such as {net20334 (9)}

That net drives seven reset pins of ``u_regs.loop_threshold`` and
``u_part2/smp_rst_n``. The global-route stage's diode beside the partition pin
made it nine, a weakness that release 1.2's notes list. The stage now splits
such a net, with a buffer for the loads farthest from its driver, and the
narrow outline repairs in three ECO rounds.

top-r2-4 split 2 nets and met timing after its third round::

   groute: 1312 diodes at the partitions' inputs, 2 nets split to the fanout limit of 8
   9_groute: setup WNS -0.111 ns, TNS -0.471 ns, hold WNS 0.096 ns
   10_droute: setup WNS 0.038 ns, TNS 0.000 ns, hold WNS 0.030 ns
   eco: round 3, setup WNS -0.074 ns before, 0.005 ns after; slow hold WNS 0.170 ns before, 0.170 ns after; fast hold WNS 0.031 ns after
   11_final: setup WNS 0.006 ns, TNS 0.000 ns, hold WNS 0.162 ns

Its final DEF (md5 1b00e034) is the one that release-7 rebuilt.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (release-6)
     - Release 2.0 (top-r2-4, release-7)
   * - Die
     - 3907.20 x 2003.40 um, 7,827,680 um²
     - 3826.56 x 2003.40 um, 7,666,130 um²
   * - Free area
     - 2,217,531 um²
     - 2,060,854 um²
   * - Dead area: side margins, channels
     - 145,932 um², 166,780 um²
     - 29,186 um², 166,780 um²
   * - Utilization placed, final
     - 53.5%, 57.18%
     - 56.1%, 60.01%
   * - Standard cells placed, after the tree, at the global route, final
     - 801,007, 836,177, 876,776, 882,994 um²
     - 771,243, 812,757, 848,484, 851,716 um²
   * - Tie cells final
     - 5,432 cells, 40,410 um²
     - 1,521 cells, 11,039 um²
   * - Overflow after the tree, at the end of the global route
     - 1 edge, 1 edge
     - 0, 0
   * - Setup at the global route
     - +0.022 ns
     - -0.111 ns
   * - Setup and hold, final (slow corner, the flow's timing)
     - +0.060 ns, +0.100 ns
     - +0.006 ns, +0.162 ns

By kind, top-r2-4's final standard cells are 413,348 um² of flops,
184,902 um² of buffers and inverters, 11,039 um² of ties, 7,180 um² of diodes
and 235,248 um² of other logic (``scripts/cell_area_by_kind.tcl``).
Utilization is from the floorplan check on the routed layout and the own
utilization check, which agree (60.01%).

Tie nets
--------

``scripts/tie_nets.tcl`` on top-r2-4's final database::

   ties: 1521 tie nets, 792 of them shared, at most 8 loads
   ties: widest load span 105.8 um on net16027 (8 loads), 5 nets over 80 um
   ties: farthest load 115.6 um from its tie cell on net15586 (5 loads)

The sharing groups loads within 80 um on the legal placement, and the later
legalizations and repairs move some of them: 4 nets were already over 80 um at
the end of the placement stage. No tie net exceeds the fanout limit of 8.

Supply without the side straps
------------------------------

``make own-ir-drop own-current-density`` on top-r2-4's routed layout with
sign-off's power (266.3 mW for the top and 55.7 mW a partition at 1.25 times
the workload):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop
     - Limit
     - VDD
     - VSS
   * - Top, worst instance
     - 13.50 mV
     - 10.61 mV
     - 8.55 mV
   * - Inside a partition
     - 8.10 mV
     - 2.24 mV
     - 2.88 mV
   * - Both levels, at ``u_part3``
     - 21.60 mV (2%)
     - 8.54 mV
     - 8.80 mV (0.82%)

The highest current density is 19.1% of the limit, on TopMetal2, then 18.1%
on Via1 to Via4 and 17.7% on TopMetal1; the ring's TopMetal1 sides carry at
most 5.8%. Release-6's frozen top dropped 11.43 mV (VDD) and reached 26.3%
(Metal5). On the estimated power at an activity of 0.2 (359.8 mW, not
sign-off's) the top's VDD drop read 13.52 mV, over its share, so the figure
rests on sign-off's power.

Sign-off
--------

Release-7 is ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a
clean clone of commit 74e830f (record "Release run"). The top gives SIGNOFF
OPEN with 27 checks passed: setup +0.006 ns and hold +0.028 ns in every mode
and corner, electrical 28 of 28, DRC and LVS clean, drop 0.58%, mutants 93.3%
and 90%, coverage 99.3% and 99.0%. Open are the die-area goal (7.6661e+06 against
at most 7.535e+06 um²) and the placement check's legal item, a ``tool:`` row.
The partition gives SIGNOFF PASS, and ``signoff run --release`` on it SIGNOFF
PASS as well. Before release-7, a sign-off run on top-r2-4's own build
(top-r2-4-signoff) passed every check that ended and was stopped in its DRC
to free memory for release-7.

Not checked or not met
----------------------

* Sign-off's legal-placement item gives no verdict on this layout: OpenROAD's
  placement check stops on a range check, since 385 of the core's 514 row
  indices hold no row (the side margins lie within the macro halo). It stays
  open as a ``tool:`` row, and ``make own-legal-placement`` stands in (the
  same command with a probe row at each empty index passes; release-6's
  layout needs no probe row).
* The tie nets' span is bounded on the legal placement only (above).
* Setup at the global route was judged on one placer draw for each setting;
  the fifth attempt showed draws moving the result about as much as settings.
* The pin placer chose a new order within the buses and on the east edge, so
  release 2.0's pins are not release 1.2's shifted (integration notes, "Pins").

.. image:: ../doc/images/prx_top.png
   :width: 480
   :alt: The routed top of release 2.0 on the narrow outline
