Top outline, fifth attempt
==========================

Release 1.2 left the top on the frozen outline of 3907.20 x 2003.40 um
(7,827,680 um²), over the die-area goal of 7,535,000 um². This attempt went
after the two causes that the four earlier ones left alone: the cell area that
placement and repair add after synthesis, and the dead area of the side
margins. It then laid the top out on the compact outline of the specification
("Compact outline"), 3826.56 x 1965.60 um (7,521,486 um²), and judged it at the
global route. The outline would have been frozen if the global route had no
overflow after the tree and setup at the global route came within 5% of the
period (0.33 ns). No run met both, so the frozen outline and release 1.2's
sign-off stand.

No run synthesized anew: each took release-6's top netlist, the
partition's final layout and its abstract, ran the top's stages at 8 threads in
a folder of its own and stopped after the global route.

Where the area goes
-------------------

Counted by cell master on release-6's databases (commit a081727) with
``scripts/cell_area_by_kind.tcl``, the cells that the layout adds after
synthesis are mostly buffers and ties. By stage:

.. list-table:: Standard-cell area of release-6's top by stage, um²
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Stage
     - Flops
     - Buffers and inverters
     - Ties
     - Diodes
     - Other logic
     - All
   * - Placement
     - 411,297
     - 114,852
     - 40,410
     - 0
     - 234,448
     - 801,007
   * - Clock tree
     - 411,593
     - 150,334
     - 40,410
     - 0
     - 233,840
     - 836,177
   * - Global route
     - 413,284
     - 180,097
     - 40,410
     - 7,141
     - 235,843
     - 876,776
   * - Final
     - 413,286
     - 186,216
     - 40,410
     - 7,196
     - 235,887
     - 882,994

By instance name, placement's own timing-driven repairs kept 6,906 rebuffers
(72,640 um²) and 1,898 remapped gates (18,353 um²). They ran at a density
overflow of 0.3 and reported a repair delta of 107,999 um² (15.5%). The tree
added 1,819 clock buffers (26,800 um²) and the repairs after it 630 hold
buffers; the global route added 1,198 hold buffers, the partitions' 1,312
diodes and sized the rebuffers up by 16,300 um²; the ECO added 492 more hold
buffers and 249 clock delay buffers. Of the rebuffers, 989 (7,428 um²) form the
scan-enable tree, which the fanout limit of 8 needs, and 3,163 (32,947 um²)
are driven by flattened logic across the design with no bus standing out.
4,897 of the 5,432 ``sg13g2_tiehi`` cells each tie the reset pin of one scan
flop without a reset.

Recovery measures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Measure
     - Result
     - Kept
   * - Tie cells shared by up to eight cell pins within a span
     - 4,904 loads on 847 to 1,220 ties (span 80 um and 40 um); 1,507 tie cells in all
       against 5,568, 29,500 um² less. No tie net has more than 8 loads or a buffer
       (counted on top-a5-3's global route).
     - Yes, on the legal placement (top-a5-8)
   * - Placement's own repairs off (``global_placement -keep_resize_below_overflow 0``),
       run top-a5-rec on the frozen outline with ties shared
     - The repairs after legalization replaced them: rebuffers 72,640 to 33,118 um², but
       slew, load and fanout buffers 3,574 to 39,962 um² and the synthesized gates 14,700 um²
       larger. Placed cells 781,710 um² against release-6's 801,007, of which the ties
       gave 26,700, and setup after legalization -0.015 ns against +0.218 ns.
     - No
   * - Setup repairs after the tree and on the global route on failing paths alone
       (an option of the router's setup repair), runs top-a5-1 and top-a5-2
     - The repair after the tree changed no cell (133 failing ends, WNS -0.623 ns stayed),
       so setup after the tree was -1.247 ns (row) and -0.595 ns (stacks).
     - No
   * - Side margins of 10 um without strap pairs
     - Free area 1,918,496 um² against 2,217,531, the die 7,521,486 um².
     - Yes

Supply without the side straps
------------------------------

The project's drop and current-density analysis (``make own-ir-drop
own-current-density``) ran on the global route of top-a5-3 and, for
comparison, on release-6's global route of the frozen outline. Neither has its
final parasitics or sign-off's power, so both take the estimated power at an
activity of 0.2 times 1.25 (581 mW for the top) and fail only on that basis;
release-6's routed top dropped 11.43 mV with sign-off's power.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (estimated power)
     - Frozen outline, release-6 global route
     - Compact, top-a5-3 global route
   * - Worst partition, VDD, from the taps to its pins
     - 12.94 mV (``u_part2``)
     - 12.81 mV (``u_part3``)
   * - Worst partition, VSS
     - 12.54 mV (``u_part2``)
     - 12.62 mV (``u_part0``)
   * - Worst top cell, VDD / VSS (share 13.5 mV)
     - 14.84 / 12.54 mV
     - 13.85 / 14.22 mV
   * - Highest current density (limit 70%)
     - n/a
     - 39.6% on TopMetal2, 37.0% on TopMetal1

The outer partitions are fed no worse than the middle ones were on the frozen
outline, and the ring's TopMetal1 sides stay far under the density limit. The
drop of the top's own cells is within 1 mV of the frozen outline's on the same
estimate. A routed compact layout with sign-off's power was not reached, so
the drop share is not confirmed for it. The TopMetal2 spacing of the compact
grid was checked by the floorplan check on top-a5-4 (78 lines, none too
close); its last strap ends at 1912.20 um, 25.4 um under the inner VDD trunk.

Runs on the compact outline
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 11 33 10 10 11 12 13

   * - Run
     - Floorplan and flow
     - Setup after the tree (ns)
     - Overflow after the tree (edges)
     - Setup at global route before repair (ns)
     - Setup after the repairs (ns)
     - Setup and overflow after the repairs' reroute
   * - top-a5-1
     - Result buffer in a row; setup repairs on failing paths alone
     - -1.247
     - 229
     - -1.699
     - -1.308
     - -1.322 ns
   * - top-a5-2
     - Stacks; setup repairs on failing paths alone
     - -0.595
     - 2
     - -1.475
     - -1.085
     - -6.600 ns
   * - top-a5-3
     - Stacks
     - -0.077
     - 2
     - -1.516
     - -0.248
     - -3.618 ns
   * - top-a5-4
     - Stacks; SRAM clock buffers may hang on branch nets
     - -0.007
     - 3
     - -2.954
     - -0.365
     - -2.957 ns, 260 edges
   * - top-a5-5
     - As top-a5-4, 60 um more west of the west stack, clock buffers' reach 200 um
     - -0.612
     - 3
     - -5.463
     - -0.993
     - -4.655 ns
   * - top-a5-6
     - As top-a5-5, each stack's gap two rows wider
     - -0.547
     - 1
     - -4.907
     - -1.491
     - -8.484 ns
   * - top-a5-7
     - As top-a5-6, each stack's SRAM wrappers and their input cones fenced into its gap
     - -0.665
     - 0
     - -2.963
     - -0.698
     - -2.961 ns, 0 edges
   * - top-a5-8
     - As top-a5-7 as committed: ties shared on the legal placement, the mirrored macros'
       clock buffers on their pin side
     - -0.074
     - 22
     - -1.930
     - -0.617
     - -1.832 ns, 44 edges
   * - top-a5-9
     - As top-a5-8, the BIST sequencer and its input cones fenced in the middle of the strip
     - -2.860
     - 8
     - -3.089
     - -3.050
     - -3.050 ns, 13 edges
   * - top-a5-10
     - As top-a5-9, the placer's second draw (seed 2)
     - -4.570
     - 16
     - -5.707
     - -5.381
     - -5.714 ns, 22 edges
   * - top-a5-11
     - As top-a5-8, the lower macro of each stack unmirrored and each SRAM wrapper fenced on
       its macro's pin side
     - -0.208
     - 0
     - -1.107
     - -0.574
     - -4.897 ns, 9 edges
   * - top-a5-12
     - As top-a5-11, the placer's second draw
     - -0.533
     - 18
     - -2.216
     - -0.801
     - -4.007 ns, 18 edges
   * - top-a5-13
     - As top-a5-11, with a fresh global route and a second round of repairs after the first
       (commit aa8ea18)
     - -0.208
     - 0
     - -1.107
     - -0.574, then -1.056 on the fresh route and -0.916 after the second repairs
     - -0.912 ns, 2 edges
   * - top-a5-14
     - As top-a5-13, the track pairs fenced between their partitions' pins
     - n/a
     - n/a
     - n/a
     - n/a
     - global placement stopped on the over-full fence
   * - top-a5-16
     - As top-a5-13, a buffer at each ``trk_`` pin in the port's fence
     - stopped
     - n/a
     - n/a
     - n/a
     - the clock check stopped the tree stage (SRAM clock pin +0.582 ns)
   * - top-a5-17
     - As top-a5-16, the placer's second draw
     - stopped
     - n/a
     - n/a
     - n/a
     - the clock check stopped the tree stage (SRAM clock pin and a port register over
       their limits)
   * - top-a5-15
     - As top-a5-13, the placer's second draw
     - -0.533
     - 18
     - -2.216
     - -0.801, then -1.679 on the fresh route (65 edges) and -0.967 after the second repairs
     - -3.933 ns, 30 edges

With the result buffer in a row, the strip of 305 um under it overflowed on 229
gcell edges after the tree, 12.8% of the die above what the detailed router
fills. With the stacks the first route was near clean, but the repairs' hold
buffers and the reroute of the nets they touched sent the stacks' nets round
the lower macros. The congestion after that reroute (top-a5-4) stood on the
20 um column west of the west stack (136 of 315 entries) and over and beside
the lower macros' ends. The worst path of top-a5-3 and top-a5-4 was the BIST
compare of a lower macro, whose gates alternated between the gap and the strip
south of the macro, with single-drive gates behind 0.17 to 0.21 pF. Fencing each
stack's wrappers with their input cones into a gap two rows wider (top-a5-7)
took the overflow to 0 on both routes. Its worst path then ran from a
wrapper's BIST enable register in the west gap to the BIST sequencer's state
register, 2.96 ns late, with 0.19 and 0.21 pF behind a 1x flop and a 1x NAND gate.
The placer had drawn the sequencer to the strip's west end (mean x 182 um),
3.1 mm from the east stack. The same settings with the ties shared after
legalization (top-a5-8) overflowed on 22 edges after the tree and on 44 after
the reroute, so the stacks' results move by the placer's draw as much as by
the settings. Fencing the sequencer in the middle of the strip (top-a5-9 and
its second draw top-a5-10) pushed bin 2's CORDIC off its own paths, to -2.86
and -4.57 ns after the tree, and was dropped.

Unmirrored, the lower macro of each stack faces the strip, its wrapper stands
under it, and only the upper wrapper's nets pass the lower macro
(top-a5-11). The first route after the tree had no overflow again and setup
-1.107 ns, -0.574 ns after the repairs, but the reroute of the nets that the
repairs touched sent one net of bin 2's CORDIC round the congestion, behind a
1x NOR gate with 0.39 pF, to -4.897 ns. Routed afresh from that database, the
repaired netlist gave -1.092 ns and 2 edges that still had free tracks, and a
second round of repairs on those routes -0.929 ns with none short (run
fresh-a5-11, by hand on top-a5-11's database). The flow does this when
``groute_fresh_reroute`` is set (top-a5-13): no overflow after the tree,
-0.912 ns and 2 edges short at the end of the global route, hold met. Its
misses are the CORDICs (129 ends, worst -0.916 ns), the track pairs (228
ends, -0.834 ns), where a partition's ``trk_magnitude`` pin drives 0.36 pF
straight into the pair's selection, and the command decoder, the writer, the
BIST sequencer and the NCO (-0.23 to -0.50 ns). A fence for the track pairs
between their partitions' pins (top-a5-14) took the registers' input cones,
2,680 cells each, into a span that the channel fences left 94 um wide, and
global placement stopped on the over-full fence. The same flow on the placer's second draw (top-a5-15)
overflowed on 18 edges after the tree and ended at -3.933 ns with 30 edges
short, so top-a5-13's result is one good draw, not yet a robust one. A buffer beside
each of the partitions' 1,284 ``trk_`` output pins, fenced with its port
(top-a5-16, and top-a5-17 on the second draw), took setup after placement to
-1.090 and -1.205 ns, and both stopped at the flow's clock check: an upper
SRAM's clock buffer found no leaf with room nearer than 279 um and came
0.582 ns after the registers' mean, over the limit of 0.5 ns. The buffers
were dropped.

The clock check of the stacks' SRAMs held on top-a5-3 and top-a5-4: their
clock pins came 0.20 to 0.22 ns after their registers' mean in top-a5-3, under
the flow's limit of 0.5 ns, and hanging the clock buffers on branch nets
brought the lower macros to +0.015 and +0.035 ns (top-a5-4).

Area at the global route
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release-6 (frozen)
     - top-a5-7 (compact)
     - top-a5-13 (compact)
   * - Die (um²)
     - 7,827,680
     - 7,521,486
     - 7,521,486
   * - Free area (um²)
     - 2,217,531
     - 1,918,496
     - 1,918,496
   * - Side margins, dead area (um²)
     - 145,930
     - 29,190
     - 29,190
   * - Core height over the partitions (um)
     - 480.1
     - 442.3
     - 442.3
   * - Standard cells at the global route (um²)
     - 876,776
     - 810,124
     - 817,402
   * - of them ties (um²)
     - 40,410
     - 11,191
     - 11,307
   * - of them buffers and inverters (um²)
     - 180,097
     - 146,589
     - 154,750
   * - Free area used at the global route
     - 56.9%
     - 62.3%
     - 62.7%

The compact runs' smaller buffer area comes partly from repairs that did not
close, so it is not all recovery. Release-6 added
6,200 um² from the global route to the final layout, so a compact final layout
on these figures would use about 63% of its free area, over the band of 58.5%
to 61.5%, as the review of the plan foresaw (finding A2).

Picture
-------

``doc/images/prx_top_compact.png`` shows top-a5-13 at the global route, drawn by
``flow/prx_top/picture.tcl`` from a DEF of ``9_groute.odb`` (``PRX_PICTURE_DEF``
and ``PRX_PICTURE_FILE`` set, ``PRX_TOP_OUTLINE=compact``): the four
partitions, the stacks at the strip's ends with the wrapper fences in their
gaps and under them, and the fences of the bus stages, repeaters and ports.

Report excerpts
---------------

From top-a5-13's ``floorplan.rpt``::

    die (um)                                   3826.56 x 1965.60
    core (um)                                  3766.08 x 1905.12
    free area (um2)                            1918496
    side margin (um)                           10.08
    die area (um2)                             7521486
    final cell area assumed (um2)              803000

From its clock and global-route logs::

    8_cts: setup WNS -0.208 ns, TNS -6.063 ns
    clk_smp: SRAM pin u_core.g_macro[2].u_sram.u_macro/A_CLK at +0.267 ns from the mean, limit 0.500 ns
    groute: no congestion report, so no gcell edge is left congested by the global route
    groute: setup WNS -1.107 ns, hold WNS -0.830 ns on the global routes
    groute: setup WNS -0.574 ns, hold WNS -0.387 ns after the repairs
    groute: 14 congested gcell edges left by the fresh route
    groute: setup WNS -1.056 ns, hold WNS -0.295 ns on the fresh routes
    groute: setup WNS -0.916 ns, hold WNS 0.040 ns after the second repairs
    9_groute: setup WNS -0.912 ns, TNS -140.725 ns, hold WNS 0.040 ns

Decision
--------

No run met the freeze conditions. The best, top-a5-13, had no overflow after
the tree and 2 edges at the end of the global route, but setup at the global
route was -0.912 ns against -0.33 ns. The frozen outline stays the default, release 1.2's layout
is rebuilt byte for byte (run top-frozen-check on commits aa8ea18 and 00d0f11,
final DEF md5 6029fdcb, as release-6; top-a5-18 reran top-a5-13 on 00d0f11's
shared repair round with the same result, -0.912 ns), and the compact outline stays selectable with ``make
TOP_OUTLINE=compact`` for the next attempt. The die-area goal and the
utilization stay open in ``signoff/pending`` with these figures.

Not done
--------

* No compact run was detailed-routed, since none met the conditions for it.
* The paths between the stacks' wrappers and the BIST sequencer, the worst
  of top-a5-7, have no fix. With the macros 3.1 mm apart a one-cycle path
  reaches one of the stacks from anywhere the sequencer stands, and fencing
  it in the middle cost the CORDICs more than it gained.
* Each setting was judged on one draw of the placer, but for top-a5-10,
  top-a5-12 and top-a5-15.
* The track pairs' and the CORDICs' misses of top-a5-13 have no fix. Both
  were misses of the fourth attempt too.
* The drop of the compact grid is an estimate on a global route; the
  sign-off drop and the current density on a routed compact layout were not
  run.
* The tie span is set on the legal placement; no check measures it after the
  later legalizations.
