Layout checks
=============

The sign-off command judges each level on its own. The targets that span both
levels, or that it does not measure, are checked by the project's own scripts,
which ``make own-layout`` runs after both levels are built. Each check prints a
``pass:`` or ``fail:`` line for every item it judges and a ``note:`` line for
every figure it only reports, ends with a verdict line, and exits non-zero on
any failure. A check that cannot run, because a file is missing, a line cannot
be read or a tool stops, fails too.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Target
     - Make target
     - Judged
   * - Flat timing across the levels
     - ``own-flat-timing``
     - Setup and hold slack of the flat design, every mode, slow and fast corner
   * - Static drop per rail
     - ``own-ir-drop``
     - Drop of each level against its share, and of both levels added, at 1.25 times peak power
   * - Current density
     - ``own-current-density``
     - Every supply wire and via against 70% of the technology LEF's limit, at the same power
   * - Utilization and channels
     - ``own-utilization``
     - Each partition and the top's free area, and the plain channels between the partitions
   * - Clock arrival across the levels
     - ``own-clock-levels``
     - Each partition's registers at the top's mean arrival, and clock slew where a limit is set
   * - TopMetal2 spacing
     - ``own-tm2-spacing``
     - The kit's rule TM2.bR on the top's GDS
   * - Supply taps
     - ``own-tap-list``
     - The twelve taps of the routed top against the table of the integration notes
   * - Antennas across the partition edge
     - ``own-antenna``
     - Every gate of the top's GDS, partitions and macros included, against the kit's antenna
       limits, with a diode counted only from the layer that joins it

Each check reads the partition's final layout (``build/prx_part/11_final.*``,
its netlist and its SPEF for each corner) and the top's latest stage. Until
the top is routed, its latest placed or routed database stands in: the flat
checks read a netlist and a SPEF written from that database, with the wires
estimated from placement by OpenROAD, and every check that reads the top then
ends with a failure saying that the top is not routed. The figures of such a
run are estimates and are reported as such. Outputs stand in
``build/own_layout``: the reports of each mode and corner in ``flat/``, the
solutions and shapes of the grid in ``supply/``, and each session's log in
``logs/``. You point the checks at another build folder with ``BUILD_ROOT``,
and at another sign-off output folder with ``OWN_SIGNOFF``.

Flat timing
-----------

``scripts/flat_timing.tcl`` links ``prx_top`` with the four partitions from
their netlists, reads the top's SPEF and the partition's SPEF once for each
instance (``read_spef -path u_partN``), and reads ``constraints/prx_top.sdc``
with ``PRX_MODE`` set. One session times one mode at one corner, because with
several corners loaded a generated clock's latency mixes them. The clocks are
propagated once the top has a tree. Before that every clock is ideal, so the
early clocks of the partition's accumulator registers are not seen and their
paths read about 0.3 ns worse than in the partition's own sign-off.

A session fails on negative setup or hold slack anywhere in the flat design.
It also reports, as notes, the worst setup and hold paths through a partition
port, because these are the paths that neither level's own sign-off times
with the other's layout. The report of each session lists the worst endpoints
and the worst paths across the levels with their slews and loads.

Static drop and current density
-------------------------------

``scripts/supply_analysis.tcl`` solves each rail of each level with OpenROAD's
``analyze_power_grid`` and writes the voltage at every instance pin, the
current in every wire and via piece, and every supply shape of the database.
The partition is fed at points every 10 um along its TopMetal1 straps, which
stand for the top's TopVia2 arrays above them, and the top only at its twelve
TopMetal2 taps. At the top each partition draws the power of the partition's
own analysis, spread by the solver over its TopMetal1 pins, so the drop along
those straps is counted at the top and the partition's own drop is added to
it.

The power of every instance is taken from sign-off's power check of the same
netlist (``build/signoff/LEVEL/power/instances.tsv``), which runs the
workload testbench, and multiplied by 1.25. The check fails if those figures
name other instances than the database holds. Where they are missing, the
power is estimated at an activity of 0.2 on every net, as in the
specification's estimate, and every line of the check says so. An instance
that draws power with a supply pin on no net fails the check, because the
solver then leaves its current out.

``scripts/supply_check.py drop`` judges, for each rail, the worst drop inside
the partition against 0.75% of 1.08 V (8.1 mV), the worst drop of the top
against 1.25% (13.5 mV), and the drop at the worst-fed partition added to the
partition's own worst drop against 2% (21.6 mV). The solver reports one
voltage for each instance pin, so a macro's figure is that of its pin as the
solver joins it.

``scripts/supply_check.py density`` reads the limits from the technology LEF
that ``flow/kit.tcl`` names. A wire piece is matched to the supply shape that
carries it, and its current is divided by the shape's width across the piece.
The solver joins the layers of a via at its own nodes, on the centre lines of
the wires: a large array gets several nodes, and single-cut vias side by
side, as on the trunks' bridges, share nodes about 5 um apart. A via
therefore goes with the solver's nodes that lie on it, or else with the
nearest node of its net and layers within 10 um, and the current of each
group of nodes and vias so joined is shared by all its cuts. A first version
counted only the via at a node's point, which gave one cut where a node of a
bridge stood for about twelve, and read 212% on a TopVia2 cut of the top's
north VSS bridge. Read again by node on the same solution (run
top-route-7), the top's worst TopVia2 cut carries 28.9% of its limit. A
piece that lies on no supply shape, and a supply via that no node of the
solution claims, fail the check.

The LEF gives a routing layer's limit in mA per um of width. The LEF
language reads a cut layer's single value in mA/um2 of cut area, and its
CUTAREA table the same way, but the kit's LEF gives its cut layers' values
without a unit, and they are exactly the limits per via of the kit's process
specification (SG13G2 Process Specification, "Maximum Current Densities"):
0.4 mA for Via1 to Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2. The check
therefore reads them per cut. It reads a value per area where a comment in
the LEF says so or a CUTAREA table gives it, with the cut size of the LEF's
vias, and it stops on a value without a unit that is not the kit's per-via
limit, and on any other form, such as a width table. The unit decides the
verdict. Read per area, a Via1 cut would be allowed 0.014 mA, and the top's
worst Via1 stack would carry 583% of that instead of 21.1% of 0.4 mA (run
top-route-8).

Utilization and channels
------------------------

``scripts/layout_utilization.tcl`` reads the partition's final database, or
its placed one until it is routed, and the top's latest stage. The
utilization is the area of the standard cells, without fill, and of the
macros over the core, and at the top over the core less the four partitions.
It is judged against the bands that "Areas and utilization" in the
specification gives. Every channel between two partitions must be wider than
zero and at most 40 um, and hold no standard cell and no row.

Clock arrival across the levels
-------------------------------

``scripts/clock_levels.tcl`` reads the flat design as the timing check does,
with the clocks propagated, and takes the arrival at every register's clock
pin midway between early and late. Macros and clock gates are left out, as
for the port budgets. For each clock and mode it reports the spread of the
arrivals over every register of the flat design, and the mean of each level.
For each partition it reports the arrival at its ``clk_smp`` pin, its own
insertion delay, and the offset of its registers' mean from the top's mean,
which must be at most 2% of the clock's period. That is the bound of the port
registers, since each level's port budgets count from its own mean. The check
fails while the top has no clock tree.

The clock slew at every pin of the clock network, from each clock's source
through its buffers, gates and muxes to the clock pins across the partition
boundary, is judged only where a constraint file sets ``set_max_transition``
with ``-clock_path``. Neither level's constraints set one, so the check says
that clock slew is not judged and passes that item only in that way.

TopMetal2 spacing
-----------------

``scripts/tm2_spacing.py`` reads the top's GDS in KLayout, or its DEF with the
kit's layer map until it is routed, and merges TopMetal2 (134/0). It keeps
the parts wider than 5 um and fails where an edge of such a part and another
TopMetal2 edge are less than 5 um apart along a projection of more than
50 um. The power straps, trunks, taps and stubs are all included. The report
``build/own_layout/tm2_spacing.rpt`` lists every place found.

Supply taps
-----------

``scripts/tap_list.py`` reads the PINS section of the top's routed DEF
(``build/prx_top/11_final.def``) and writes a table of every shape of a
power or ground pin: its net, its edge, its centre and its size in um. It
fails unless there are exactly six taps of each of two supply nets, each on
TopMetal2 and on one die edge, and it stops on any pin statement of a supply
pin that it cannot read. ``make own-tap-list`` compares that table with the
one in the integration notes ("Supply taps"), which the script itself wrote
between two comment lines, and fails on a tap that is missing on either
side, on a moved or resized tap, and on any other difference of the text.
``make tap-list-doc`` writes the table into the notes again after a change
of the layout.

Antennas across the partition edge
----------------------------------

The router's antenna check, and the one that the sign-off command runs on
the routed top, judge a net across the partition's edge from the areas that
the partition's abstract gives at its pins. The abstract sums the
partition's side of each net into one gate or diffusion area on the pin's
layer, so neither check can tell at which layer a driver inside the
partition really joins the net. ``scripts/strict_antenna.py`` runs the kit's
KLayout antenna deck on the top's GDS (``build/prx_top/11_final.gds``),
which holds the partitions' and the macros' layouts, and so judges every
gate net of both levels on the layout itself.

The kit's deck counts a net as protected as soon as a diffusion joins it
anywhere in the metal stack, and then holds it to the diode limits of Ant.e
and Ant.f. A driver that only a higher metal joins protects nothing while
the lower layers are etched, which is the usual case of a net across the
partition's edge. The script therefore derives a stricter copy of the deck
at run time, in its output folder, with these edits:

* No net counts as protected, so every net is held to Ant.b (200 for the
  cumulative metal) and Ant.d (20 for the cumulative vias).
* Each layer's ratio is taken on the net as joined up to that layer, and is
  zero where more than 0.16 um2 of diffusion is joined by then (the
  diode size of Ant.g).
* The deck reads its rule values from the kit's folder.

Each edit must match the kit's deck exactly once, or the script stops. The
rule values are the kit's own, so a ratio just over 200 fails as well. The
categories of Ant.e and Ant.f cannot report in the derived deck, and the
script says so in a note. It reads every category and item of the report,
and fails on any marker, on a report that it cannot read or that lacks one
of the kit's 31 categories, on a non-zero exit of KLayout, and after three
hours. It prints a line for each category with markers, with the highest
cumulative ratio and its place, and ends with ``strict-antenna: PASS`` or
``strict-antenna: FAIL``. The derived deck, its report and its log stand in
``build/own_antenna/prx_top``.

``make own-antenna`` runs the check with two threads (``ANTENNA_THREADS``),
and ``ANTENNA_GDS`` and ``ANTENNA_TOP`` point it at another layout. It is not
part of ``make own-layout``; ``make signoff-own`` runs it with its fault test.
On the top's GDS of release-6 (141 MB) the deck ran for 47 minutes with two
threads, in 4.7 GB, and found no marker (run antenna-1, with the script of
commit e001c70).

Faults
------

``make test-own-layout`` runs each check on a deliberate fault and passes
only if the check fails on the fault's own line. A fault is kept in
``tests/cases``, or the make rule writes it into
``build/own_layout/faults`` as a changed copy of the kit's LEF, the routed
DEF or the integration notes, none of which the repository holds as a file
of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Make target
     - Fault
     - Must fail with
   * - ``test-own-flat-timing``
     - ``flat_timing_fault.sdc``: 3 ns setup and 1 ns hold uncertainty on ``clk_smp``
     - Setup slack below -2.5 ns and hold slack below -0.5 ns in ``func`` at the slow corner
   * - ``test-own-supply``
     - ``supply_fault.tsv``: 0.2 W in one flop of the partition's reset synchronizer
     - The partition's VDD drop, and a partition wire or via over its share
   * - ``test-own-utilization``
     - ``utilization_fault.tcl``: every third cell of the partition removed, ``u_part3`` moved 10 um east
     - The partition's utilization, and a channel of 48.40 um
   * - ``test-own-clock-levels``
     - ``clock_slew_fault.sdc``: a clock slew limit of 10 ps
     - Clock network pins over the limit
   * - ``test-own-tm2-spacing``
     - ``tm2_spacing_fault.def``: two close pairs of wide lines, and three pairs that the rule allows
     - Exactly the two close pairs
   * - ``test-own-via-units``
     - Copies of the kit's LEF: one whose cut layers state their limits in mA/um2, and one
       with a width table on Metal1
     - Via1 to Via4 of both levels over their limits while TopVia2 passes, on the same solution
       that passes with the kit's LEF, and a stop on the width table
   * - ``test-own-tap-list``
     - A copy of the notes with the south VSS tap at 50% moved 20 um east, and copies of the
       DEF's pins with one VDD tap removed and with a tap shape given a mask
     - The moved tap on both sides, five VDD taps, and a stop on the shape it cannot read
   * - ``test-own-antenna``
     - ``antenna_fault.py``: a cell's input joined by Via1 to 800 um of Metal2 (a ratio
       near 1000), with no diode, with a diode joined on Metal1, and with a diode that
       only Metal3 joins, which the kit's deck counts as protection. A report cut short,
       a report with one category renamed, and a copy of the kit's deck in which one
       edit matches twice, all in ``build/own_antenna/faults``
     - Ant.b from Metal2 up, and not on Metal1, without the diode and with the late one.
       The diode on Metal1 must pass, and each damaged report and the deck must stop
       the check

Flow self-checks
----------------

The stitch and finish stages and the GDS merge stop with an error of their
own when their result is wrong. ``make test-flow-checks`` gives each of these
checks a deliberate fault and passes only if the check stops with its own
message. A stage test applies its fault with ``tests/cases/flow_faults.tcl``
to a copy of the built database (``6_dplace.odb`` for stitching,
``10_eco.odb`` for the finish stage) and runs the stage script on it in
``build/flow_checks/TEST``, whose databases are deleted when the test ends.
You build both levels to their final layouts first, since a missing database
fails the test. The GDS tests need no build. They first merge the small
layouts ``gds_part_case.def`` and ``gds_top_case.def``, which must pass, and
then faulty copies of them or of the partition GDS that the top's merge reads.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check and make target
     - Fault
     - Must stop with
   * - Partition stitch, chain count (``test-flow-stitch-count``)
     - One scan flop left
     - ``stitch: only 1 scan flops for 2 chains``
   * - Partition stitch, balance (``test-flow-stitch-balance``)
     - Three scan flops left, so the chains get one and two
     - ``stitch: chains differ by 100.0%``
   * - Partition stitch, ports (``test-flow-stitch-port``)
     - Port ``scan_in[1]`` deleted
     - ``stitch: no port scan_in[1]``
   * - Partition stitch, scan output (``test-flow-stitch-out-driver``)
     - The port buffer of ``scan_out[0]`` taken off its net
     - ``stitch: scan_out[0] has no driver``
   * - Partition stitch, chain ends (``test-flow-stitch-sync-end``)
     - The reset synchronizer's first stage made a scan flop, with one scan flop
       left east of it
     - ``stitch: a chain ends on u_reset_sync.stage\[0\]...``
   * - Partition stitch, enable fanout (``test-flow-stitch-enable-fanout``)
     - Nine scan enables moved onto the ``scan_en`` net, which is marked don't touch
     - ``stitch: scan enable net scan_en drives N inputs``
   * - Partition stitch, enable tree (``test-flow-stitch-enable-open``)
     - One scan enable left open
     - ``stitch: 1 scan enables are not driven by scan_en through its buffer tree``
   * - Partition stitch, chain contents (``test-flow-stitch-plain-flop``)
     - One scan flop replaced by its plain twin
     - ``stitch: the chains hold N of M registers outside the scan exceptions, such as ...``
   * - Partition stitch, chain walk (``test-flow-stitch-shared-output``)
     - A second scan flop's output moved onto the first one's net
     - ``stitch: chain C ends after N flops without reaching scan_out[C]``
   * - Partition finish, inversion (``test-flow-finish-inverted``)
     - An inverter in front of one scan input
     - ``finish: ... takes its scan input inverted``
   * - Partition finish, trace (``test-flow-finish-break``)
     - One scan input taken off its chain
     - ``finish: chain C breaks after N flops, at ...``
   * - Partition finish, flop count (``test-flow-finish-count``)
     - A scan flop that no chain holds
     - ``finish: the chains hold N of M scan flops``
   * - Partition finish, fanout (``test-flow-finish-fanout``)
     - Nine buffers more on the ``scan_en`` net
     - ``finish: 1 nets over the fanout limit of 8, such as {scan_en (N)}``
   * - Partition finish, loop (``test-flow-finish-loop``)
     - The first flop of chain 0 drives its own scan input net
     - ``finish: the chain to scan_out[0] comes back to ...``
   * - Top stitch, balance (``test-flow-top-stitch-balance``)
     - ``part_scan_unbalanced.rpt`` as the partition's trace
     - ``stitch: chains differ by P%``
   * - Top stitch, chain contents (``test-flow-top-stitch-plain-flop``)
     - One top scan flop replaced by its plain twin
     - ``stitch: the chains hold N of M registers outside the scan exceptions, such as ...``
   * - Top stitch, chain walk (``test-flow-top-stitch-shared-output``)
     - A second top scan flop's output moved onto the first one's net
     - ``stitch: chain C ends after N top flops without reaching scan_out[C]``
   * - Top finish, balance (``test-flow-top-finish-balance``)
     - The same trace
     - ``finish: chains differ by P%``
   * - Top finish, scan input (``test-flow-top-finish-input``)
     - ``u_part0/scan_in[0]`` taken off its net
     - ``finish: scan_in[0] does not reach u_part0/scan_in[0]``
   * - Top finish, trace (``test-flow-top-finish-break``)
     - One top scan input taken off its chain
     - ``finish: chain C breaks after N top flops``
   * - Top finish, inversion (``test-flow-top-finish-inverted``)
     - An inverter in front of one top scan input
     - ``finish: ... takes its scan input inverted``
   * - Top finish, scan output (``test-flow-top-finish-port``)
     - An inverter between the port buffer of ``scan_out[0]`` and its port
     - ``finish: scan_out[0] is driven inverted``
   * - Top finish, flop count (``test-flow-top-finish-count``)
     - A top scan flop that no chain holds
     - ``finish: the chains hold N of M top scan flops``
   * - GDS, arguments (``test-flow-gds-usage``)
     - The top name left out
     - ``usage: gds.py DEF GDS TOP``
   * - GDS, kit views (``test-flow-gds-missing``)
     - A placed SRAM master that the kit lacks
     - ``gds.py: .../RM_IHPSG13_1P_NONE.lef is missing``
   * - GDS, top cell (``test-flow-gds-top-name``)
     - Top name ``prx_other``
     - ``gds.py: the top cell is prx_part, not prx_other``
   * - GDS, cell layouts (``test-flow-gds-layout``)
     - A placed master that no LEF or GDS holds
     - ``gds.py: 1 cells have no layout, such as sg13g2_none_1``
   * - GDS, pins (``test-flow-gds-pins``)
     - The DEF's pins deleted
     - ``gds.py: the top has no pin shapes``
   * - Top GDS, partitions (``test-flow-gds-partitions``)
     - ``u_part3`` deleted from the top's DEF
     - ``gds.py: ... places 3 partitions, not 4``
   * - Top GDS, partition cell (``test-flow-gds-part-cell``)
     - The partition GDS's ``prx_part`` renamed
     - ``gds.py: ... has no prx_part cell``
   * - Top GDS, units (``test-flow-gds-dbu``)
     - The partition GDS's database unit halved
     - ``gds.py: ... has a database unit of 0.0005, the top 0.001``
   * - Top GDS, top cells (``test-flow-gds-top-cells``)
     - A stray top cell in the partition GDS
     - ``gds.py: the merged layout has the top cells [...], not prx_top alone``
   * - Top GDS, empty partition (``test-flow-gds-part-empty``)
     - The partition GDS's ``prx_part`` emptied and its subcells deleted
     - ``gds.py: the merged prx_part cell is empty``
   * - Top GDS, duplicate cells (``test-flow-gds-twice``)
     - A cell ``sg13g2_inv_1$1`` in the partition GDS
     - ``gds.py: 1 cells came in twice, such as sg13g2_inv_1$1``

C, N, M and P stand for chains, counts and shares that follow from the
layout, and the tests match any figure there.

The stitch and finish stages of both levels walk their chains with the
procedures of ``flow/scan_chains.tcl``, and the finish stages share its
fanout check. The walk's stops on an inverted scan input, on an inverted
scan output and on a chain that comes back to a flop are therefore each
tested on one level, and the fanout check on the partition. The two GDS
scripts share the checks of the kit's views, the top cell, the cell layouts
and the pin shapes from ``flow/def_to_gds.py``, so these are tested on the
partition's script alone. The ends of the walks, the chain counts and the
balance checks report each level's own chains and are tested on each. The
top's stitch has no check of the flops per chain, the ports or the scan enable
tree of its own.

Some checks cannot be reached, or only in a corner case:

* A walk can only come back to one of its flops where a net has two
  drivers, since each scan input has one net. The loop test makes such a net.
* The partition's balance check can only fail with fewer than 20 scan flops,
  because the chains are split at the median and so differ by one flop at
  most. Its test therefore leaves three.
* The chain-end check looks only at the last flop of each chain, so a
  synchronizer's first stage inside a chain is not found by it. The scan
  swap keeps that stage a plain flop, so it never reaches the stitch stage.
* The top's stitch errors on the number of scan inputs, on a chain with no
  flop of the ``clk_smp`` tree to end on and on a scan output without its
  port buffer are not tested.
