Top third pass
==============

This pass took the misses of sign-off run top-full-3 (top-route-8) class by
class to their causes, on the outline of RTL freeze. Every layout run below
ran the top's stages at 8 threads from the synthesized netlist. The layout of
run top-route-9 is the one that the clean-checkout run rebuilds (run record
"Release run").

Minimum period of the partition's clock pin
-------------------------------------------

The top's sign-off failed ``min_period`` on ``u_part0/clk_smp`` by 0.052 ns.
The arc is the ``minimum_period`` of ``clk_smp`` in the partition's slow view,
6.562 ns, which the view takes from the partition's worst internal path, the
accumulator's read data to its merged sum
(``u_accum.g_acc[0].u_sram.rdata[25]`` to ``u_accum.u_ctrl.store_sum[49]``).
The router's own extraction read that path at -0.052 ns where sign-off's reads
+0.013 ns on the same layout, with the same rules, cut resistances and corner
scaling: read in the same timer, sign-off's SPEF gives a minimum period of
6.50 ns and the router's 6.56 ns. The finish stages now extract with
OpenROAD's extractor on the DEF (commit 17bff8e). The partition's finish then
reads +0.013 ns and the view's minimum period is 6.498 ns.

Two repairs of the partition were tried first and dropped: a setup repair in
the partition's ECO (the repair sized two cells and gave up, -0.078 to
-0.076 ns), and the estimate hook in the partition's stages with a 5% derate in
its synthesis (the routed partition read -0.112 and -0.145 ns at the ECO,
worse than as built). The partition's netlist and layout are therefore the
ones of partition-full-2.

Flat hold at the AFE and TAP ports
----------------------------------

The flat check missed hold by -0.017 ns (func, fast) and -0.039 ns (shift,
fast), which the views passed. The views are not the cause: given the same
parasitics and reference register, the view's hold arcs and the flat paths
agree within 0.6 ps. The flat check read the constraints before the
parasitics, so its port budgets took their reference register from clock
arrivals without wires, 39 ps (func) and 17 ps (shift) before the mean. Read
in the other order (commit 2852e30), and with sign-off's extraction, every
flat hold of top-route-8 passes (func +0.017 ns, shift +0.002 ns). The top's
ECO also extracted with a tenth of the LEF's cut resistance, and now takes the
LEF's (commit d1ae3b0).

Slews, ties and the result macros' pins
---------------------------------------

The slew of 3.9 ns into the CORDIC of bin 2 and the buffer over its load limit
were on tie nets: synthesis tied the reset pins of every register without a
reset to two tie cells, and placement grew buffer trees on them. Placement
now takes those buffers off (1,059) and gives each load its own tie cell. The
result macros' inputs are held in the ECO to their own limits at the fast and
slow corners (0.38 and 0.595 ns, 90% in hand); on top-route-9 the ECO buffered
one pin at each corner (commit e0b1c12).

Setup
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage, run
     - top-route-8 (ns)
     - top-route-9 (ns)
     - Hold, top-route-9 (ns)
     - Overflow, top-route-9
   * - Detailed placement
     - -0.757
     - -0.053
     -
     -
   * - After the tree
     - +0.019
     - +0.038
     -
     -
   * - Global route, after repair
     - -0.278
     - +0.005
     - +0.137
     - 3 tracks on the first pass
   * - Detailed route (estimate)
     - n/a
     - -0.077
     - +0.045
     - 0 violations
   * - ECO, router's extraction with the LEF's cuts
     - -0.265
     - -0.202
     - +0.017 (fast)
     - 0 violations
   * - Finish, OpenROAD's extraction
     - n/a
     - -0.175 (TNS -0.859)
     - +0.148
     -

Top-route-9 is commit e0b1c12 on the strip change of commit 24fc758, whose
port register took the ``trk_valid`` path of top-full-3 out. Its remaining
misses at the finish stage are 17 endpoints: the discard counter of the
result writer (``u_core.u_writer.bist_discard_count``, from the command
decoder at the east end across 2 mm of wire, and 0.35 ns of clock skew
against it), the NCO bank's phase registers, the phase registers of repeater
0 at the west end (the sum of phase and word added by the change, ahead of
1.9 mm of wire), ``window_event`` and two CORDIC bits.

An ECO that priced area lower against period (the router's own setting, 20 in
place of 1.2) reached -0.248 ns, and with pin swaps allowed -0.231 ns,
against -0.202 ns as built; both were dropped, and the flow's ECO is
unchanged.

Not done
--------

* The global route still ends its first pass with 3 tracks of overflow, at the
  south pin edge of the result macros (tightest spot 1036.8, 1857.6 um); the
  detailed router clears it.
* The remaining setup misses were not fixed; they stand in
  ``signoff/pending`` with the figures of the clean-checkout run.
