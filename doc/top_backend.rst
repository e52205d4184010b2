Top-level back end
==================

The top is taken from its detailed placement to a routed layout and its GDS,
with the routed partition placed four times as its abstract. The stages
follow ``dplace`` and each reads the database of the one before from
``build/prx_top``:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stage
     - Database
     - Work
   * - ``stitch``
     - ``7_stitch.odb``
     - Eight chains through the partitions and the top's flops, their buffers, legalization
   * - ``cts``
     - ``8_cts.odb``
     - Clock trees below the clock muxes and from ``tck``, SRAM clock pins, port budgets at
       the mean arrival, setup and hold repair, clock checks
   * - ``groute``
     - ``9_groute.odb``
     - Global route, antenna repair, hold and setup repair on the routes
   * - ``droute``
     - ``10_droute.odb``
     - Detailed route, fill cells, antenna and rule checks
   * - ``eco``
     - ``10_eco.odb``
     - Setup repair at the slow corner and hold repair at the fast corner on the extracted
       routes, the edit placed, routed and checked
   * - ``finish``
     - ``11_final.odb``
     - DEF, netlist, scan trace, fanout check, parasitics per corner, final timing

You run them with ``make route-prx_top``, or one at a time with
``make STAGE-prx_top``. ``make gds-prx_top`` merges the GDS and ``make
image-prx_top`` draws ``build/prx_top/prx_top.png``. The top's own scripts
stand in ``flow/prx_top`` and its settings in ``flow/prx_top/backend.tcl``,
arranged by stage. The detailed route is the common stage
``flow/droute.tcl``. A stage runs again exactly when one of its inputs
changes, the partition's views included.

Scan chains
-----------

Chain 2\ *p* + *c* enters at ``scan_in[2p+c]``, runs through partition *p*'s
chain *c*, then through an equal share of the top's own scan flops, and
leaves at ``scan_out[2p+c]``. The shares are slices of the top's flops in
order of their x coordinate, west to east, so that each chain takes the
flops north of its partition. A slice is ordered from the partition's
``scan_out`` pin by taking the nearest flop left each time, and it ends on
the flop of the ``clk_smp`` tree nearest the scan output port, because the
scan outputs are constrained on ``clk_smp`` (Constraints, "Exceptions"). The
buffers that placement put between a partition's scan output and its port
are taken out first, since the chain replaces that wire.

Every hop longer than 100 um gets a buffer beside the flop that drives it. The
lengths of the partition chains come from the partition's own trace in
``build/prx_part/reports/11_final_scan.rpt``, and the stage fails if it is
missing. It walks each chain from the partition's scan output to its port,
as the partition's stitch does, and fails unless every walk ends on its port
and the chains hold every top register outside the scan exceptions, or if
the chains differ by more than 10%. The integration notes give the chains of
the routed block ("Test modes and scan"). The common ``flow/scan_enable.tcl`` then keeps every
net of the ``scan_en`` tree within the fanout limit of 8.

Clock trees
-----------

One tree is built from the ``tck`` port through the shift-mode clock muxes
``u_smp_clock_mux`` and ``u_sys_clock_mux``, so that in scan shift, where
``tck`` clocks every register, the registers of all three clocks are
balanced. The tree builder follows ``tck`` through the muxes whatever the
case analysis holds, and the functional inputs of the muxes then get short
trees of their own: ``clk_smp`` and ``clk_sys`` each reach their registers
through the branch below their mux, which is balanced within itself. A first
version took ``tck`` off the muxes while the trees were built and gave three
separate trees. In scan shift those stood 1.4 to 1.8 ns apart, hold between
them missed by up to 1.7 ns on 301 endpoints, and sign-off's port skew in
shift failed on the TAP's output register. The tree uses buffers alone and
no copies of the muxes, and its leaf clusters keep to the kit's fanout limit
of 8 and a diameter of 60 um.

The tree builder meets each partition's clock pin early by the insertion
delay of the partition's own timing view, the ``max_clock_tree_path`` of its
routed Liberty, about 1.6 ns at the slow corner. That is the latest of the
partition's registers, and the first routed top clocked the partitions'
registers 0.31 to 0.38 ns before the top's mean at the slow corner (flat
clock check on run top-route-7). Once the tree and the SRAMs' buffers stand,
the stage therefore reads the mean arrival at the partition's registers from
the partition's own clock report (``11_final_clocks.rpt``, 1.483 ns) and puts
``sg13g2_buf_2`` buffers ahead of each partition's clock pin, one at a time,
until the partition's registers come within half a buffer (60 ps) of the top
registers' mean, at most eight. The result buffer's clock pins
(``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``) are taken off the
tree first and then hung on the ``clk_smp`` register tree, each macro through
a buffer fed from the nearest net at registers that has room and whose
registers are clocked up to 0.25 ns before the median leaf, so that an SRAM's
clock arrives with its registers' clock. The tree's depth runs from 7 to 23
buffers, and the nearest leaf alone, beside a partition's early clock pin,
clocked an SRAM 0.85 ns early. Where the nearest such net is over 150 um away,
the window widens to 0.25 ns on either side of the median and then to 0.5 ns
before it. In one run the nearest net of the first window stood 640 um from
result macro 3, whose clock then came 0.595 ns late.

The stage then reads the constraints again, so that the port budgets count
from the registers' mean arrival, in two modes at once: ``func`` and
``shift``, each in a scene of its own at the slow corner
(``flow/prx_top/modes.tcl``). ``bist`` times the paths of ``func``. It
repairs setup with a margin of 50 ps, and hold in both modes with a margin
of 30 ps, 100 ps into the SRAMs, whose hold times scale worse between the
corners. ``flow/prx_top/clocks.tcl`` then checks each clock
and fails on a miss:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - Registers on port paths, by the clock that case analysis leaves on them
     - Within 2% of the period or 300 ps of that clock's mean arrival
   * - Result buffer's clock pins
     - Within 3% of the period or 500 ps of the ``clk_smp`` mean
   * - Partition's clock pin plus its insertion delay
     - Within 3% of the period or 500 ps of the ``clk_smp`` mean
   * - Every net of the clock networks
     - At most 8 loads

The report is ``build/prx_top/reports/8_cts_clocks.rpt``, and the finish
stage writes it again on the extracted parasitics.

Estimates and repairs
---------------------

The stages estimate wires with the platform's values
(``flow/prx_top/wires.tcl``) and then source the estimate hook that the build
names, which gives the router's estimates the extraction rules, so that they
foretell extraction (``tools/``). With the platform's values alone, the
placement after the tree read setup at -0.28 ns where the global routes read
-1.62 ns and sign-off's extraction -2.06 ns, so placement and the repairs
before routing worked on paths that looked met. On the same database the
estimate with the rules read -1.53 ns.

The repairs of slew, load and fanout (``flow/prx_top/electrical.tcl``) run
in the functional mode, where case analysis holds ``test_mode`` and
``scan_en`` at 0, and an estimate gives a constant net no wire. The clock
gates' test enable, a 1.5 mm net behind a 1x buffer, then reached the gates
with a slew of 6.4 ns on the first routed top. Each repair lifts the case
analysis for its own run and sets it again after. The repairs on the
placement keep 20% of each slew and load limit in hand; on the global routes
no repair of slew and load runs (see `Routing`_).

Every cell keeps a free site on each side wherever it is placed or legalized
(``cell_padding`` in the settings, set in ``flow/prx_top/load.tcl``): without
it the detailed route stalled at 21 to 28 violations in the crowded spot of
the CORDICs under the west result macros (run record "Top timing on the
trial outline").

The fences are exclusive, so legalization moves a cell that is no member out
of them. A hold buffer that the repair put beside an ``afe_`` port buffer in
the south rows went to the strip 1,450 um north, and the path missed by
3.1 ns. Before each legalization, every cell that stands in a fence and
belongs to no group joins that fence's group.

Routing
-------

Global routing runs on the layer adjustments of the placement, 0.15 on Metal2
alone, so that every other layer keeps its tracks for the buses along the
strip. The global route may end with overflow, which the stage reports as a
count of congested gcell edges and leaves to the detailed router. Release
2.0's outline ends the global route with no congested edge (run top-r2-4).
Release 1.2's outline left 4 tracks on the first pass (run top-route-8), and
the outline derived from the synthesized cells about 2,100 (run record "Top
outline at 60%"). Antennas are repaired with the kit's diode.
The partition's abstract carries the antenna areas of every pin, gate areas
on its inputs and diffusion areas on its outputs, and the router's antenna
check passed the first routed top, but sign-off's found 7 nets over the ratio
of 200 into the partitions' ``cfg_wdata`` pins (run top-full-1). Before the
global route the stage therefore puts a diode (``sg13g2_antennanp``) in the
rows beside each partition input, north of a pin on the partition's north
edge and south of one on its south edge, 1,312 in all; a diode that lands in
a fence joins the fence. Diodes beside each top gate that a partition output drives
as well (2,908 in all) left the global route 13,000 tracks over 115% of what
detailed routing fills, and sign-off had found no antenna on those nets, so
they are left out. A diode counts as a load, so on release 2.0's outline a
net that its diode takes over the fanout limit of 8 is split, with a buffer
for the loads farthest from the driver (``diode_fanout_split``): a reset net
into ``u_part2/smp_rst_n`` came to nine on top-r2-3, and top-r2-4 split two
nets. Release 1.2's outline keeps its layout without the split. Hold is
repaired again on the global routes in both modes, and setup where it misses
the margin of 50 ps. No repair of slew and load runs on the routes: in two
modes at once it added 59,064 buffers, and the rows overflowed. The detailed
route fills the rows with plain fill cells and stops on any router violation,
antenna fault or marker of the router's rule check.

The finish stage first repairs the nets whose slew the routed layout leaves
over its limit. It extracts the ECO's layout with OpenROAD's extractor, lists
the pins over their limit at the slow corner with the test ports free of case
analysis, and buffers those nets alone, with a tenth of the limit in hand and
every other cell held. On top-route-12 this put 16 buffers on three
scan-enable nets whose buffer stood 2.3 mm from its loads, and on top-r2-4 no
pin was over its limit. It then writes the DEF, the netlist without fill,
traces each chain from the partition's scan output through the top's flops to
its port and from ``scan_in`` to the partition, checks every signal net
against the fanout limit, extracts the parasitics and writes one SPEF a
corner, scaled as in the partition.

ECO
---

``flow/prx_top/eco.tcl`` extracts the routed top, writes the slow and fast
corners' parasitics (the nominal extraction with its capacitance scaled, as
in the finish stage), takes the fill out, and repairs setup at the slow
corner where it misses 50 ps, with pin swaps and without buffer removal. It then
reads the fast corner's views and parasitics and repairs hold with 30 ps
added to the hold uncertainty and no cell sized down, since that repair
cannot see the slow corner. The common ``flow/eco_edit.tcl`` places the new
and resized cells, destroys and reroutes the touched nets, puts a diode on
any net whose new route breaks an antenna rule and routes once more, and
checks the router's violations, antennas and rule markers, and the stage
fails on any.
On top-route-8 the setup repair took the extracted slack from -0.297 to
-0.265 ns, and the hold repair took hold from -0.012 ns to +0.091 ns at the
slow corner and +0.031 ns at the fast one.

Where setup still misses 50 ps after the repair, the stage delays the
capture register's clock. Up to two ``sg13g2_buf_2`` buffers (about 0.12 ns
each at the slow corner and 0.055 ns at the fast one) go between the
register's clock pin and its leaf net, beside the register. The count is
bounded by the slack of the paths that the register launches and by the hold
of its inputs at the fast corner, and setup is repaired again after the
macro-input buffers. On top-route-9 this put 85 buffers ahead of 68 registers,
and the finish stage's setup went from -0.175 to +0.006 ns (run record "Top
fourth pass").

The stage repairs in rounds, each on the extraction of the layout that the
round before patched: two on release 1.2's outline and three on release
2.0's (``eco_rounds``). On top-route-12 the first round's patch left setup at
-0.732 ns on rerouted nets, and the second took the finish stage to
+0.060 ns. The first routed layout of release 2.0's outline read -0.717 ns on
a path from the TX FIFO's pointer to the writer's discard counter, and two
rounds left it at -0.229 ns (run top-r2-3). On top-r2-4 the three rounds took
setup from -0.612 ns to -0.337, -0.074 and +0.005 ns, and the finish stage
reads +0.006 ns for setup and +0.162 ns for hold at the slow corner.

A new cell whose input comes from a cell of the south rows is put beside its
driver and joins that fence. Without this, the hold repair's buffers on the
AFE inputs were legalized north of the partitions, 1.4 mm from their port
buffers. A last edit is timed on the parasitics of sign-off's extractor: it
writes the DEF and extracts it with ``flow/extract.tcl`` in a session of its
own, as the finish stage does. It adds the delay buffers ahead of each
partition's clock pin that bring the partition's registers nearest the top's
mean, since routing makes the top's registers later than the tree stage's
estimate. It then times func and shift together at the fast corner and repairs
hold in both, with 0.05 ns of margin in shift, because the rounds time the
functional mode alone and shift has hold checks between the clock trees that
func lacks.

GDS
---

``flow/prx_top/gds.py`` reads the routed DEF in KLayout with the kit's cell
and SRAM layouts, writes it, and merges it over the partition's GDS
(``build/prx_part/11_final.gds``), keeping the cells that both hold, the
partition and the kit's cells, as the partition's GDS gives them. It fails if
a placed cell has no layout, a cell comes in twice, the merged layout has
another top cell than ``prx_top``, or the top has no pin shapes. The
failure tests of these checks and of the stitch and finish stages are listed
in Layout checks, "Flow self-checks".

Routing capacity
----------------

At the outline that the floorplan derived from the synthesized cells for 60%
of the free area, global routing does not close. The strip carries about
1,500 nets across its middle between the partitions, the loop logic and the
result buffer, and the result buffer in a row leaves only Metal5 for
horizontal wires over 137 um of its height. The run records "Top routing"
and "Top outline at 60%" give the figures of the outlines and floorplans
tried. Release 1.2 therefore froze an outline 90.72 um taller than the
derived one. Release 2.0's outline keeps that strip height and takes the
area from the side margins instead, so the strip is 80.64 um shorter at its
ends. Its paired result macros stand 40 um apart instead of 20 um, because
the finger-touch bus climbs through the gaps within the pairs and at 20 um
overflowed Metal2 after the tree (run top-r2-1, Top-level floorplan,
"Macros"). On it the global route ends with no congested edge, and setup
reads -0.103 ns after the global route's repairs (run top-r2-4).
