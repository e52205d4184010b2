Partition floorplan
===================

The partition is a tall block with its five 64x64 SRAM macros standing as
columns in the middle. The lanes, the oscillators and the mixers fill the
south band, the window-close logic and the port registers to the top fill the
north band, and vertical traffic runs in the channels between the columns.
Partition signals stop at Metal5, which is the only layer that crosses a
column, since a macro obstructs Metal1 to Metal4.

You build it with ``make place-prx_part``, and ``make STAGE-prx_part`` runs
the stages one at a time: ``floorplan``, ``macros``, ``grid``, ``scan``,
``gplace`` and ``dplace``. Each stage reads the database of the one before
and writes its own, ``build/prx_part/1_floorplan.odb`` to ``6_dplace.odb``,
and the last also writes ``6_dplace.def`` for the sign-off's early run. A
stage runs again exactly when the content of one of its inputs changes: the
netlist or database before it, its script, the common set-up, the level's
settings and scripts, the constraints or a tool version. The settings of
every stage are in ``flow/prx_part/settings.tcl``.

Outline
-------

The core holds the synthesized netlist, with every flop counted as the scan
flop that replaces it after the floorplan, and the macros, at the
specification's utilization of 62%. Its height over width is 1.60. This
follows from a top die twice as wide as tall: with partitions of width *w*
and height *a* *w* in a row, channels of 40 um, bands of 30 um and a top strip
of height *s*, the die is 2:1 when *a* = 2 - *s* / *w*, which gives 1.60 for a
strip of about 0.4 *w*. A taller top strip asks for a lower ratio, which is
the ``aspect`` setting. The core is never lower than a macro column and two
bands of 100 um. Core and die are whole sites (0.48 um) and rows (3.78 um),
with a margin of 4.80 um east and west and 3.78 um north and south. The
specification derives the areas ("Areas and utilization"). The outline is
frozen with the RTL (Specification, "RTL freeze"): the ``frozen_core`` setting
holds the core at 898.08 x 1440.18 um, and the floorplan stage takes it in
place of the derived core, which it reports beside it. A later netlist then
keeps the outline on which the top and the hand-off were built. The routed
partition has these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure, at ``LANES`` = 1
     - Value
   * - Core
     - 898.08 x 1440.18 um
   * - Die
     - 907.68 x 1447.74 um
   * - South band, north band (core edge to macro column)
     - 325.1 um, 330.6 um

Macro columns
-------------

A macro is 784.48 um by 64.36 um with all its signal pins on Metal2 along one
long edge, the master's y = 0 edge. Turned R90 it stands as a column with its
pins to the east, turned R270 with its pins to the west. The macros are found
by master name and stand west to east in the order of ``macro_order``:
``g_base[0]``, ``g_base[1]``, ``g_acc[0]``, ``g_acc[1]``, ``g_acc[2]``. The
first two pairs each face one channel of standard cells, where the read-data
capture registers and the write-data drivers sit. The last accumulator macro
stands alone with its pins to the east band. The group stands within half a
strap pitch of the core's centre, and vertically in the middle on a row
boundary.

The column positions follow from the power grid. The VDDARRAY! pins of a
macro lie 45.47 um to 64.36 um from the pin edge, with their middle 54.91 um
deep, and each column puts a VDD strap centre there: 9.45 um from the west
edge of an R90 column and 54.91 um from the west edge of an R270 column. With
VDD straps every 36 um, a pair's R270 column stands 4 x 36 - 45.46 = 98.54 um
east of its R90 column, which leaves a channel of

    98.54 - 64.36 = 34.18 um

within the specification's 40 um. The next pair starts 5 x 36 = 180 um east
of the first, so the backs of two columns are 17.10 um apart. No strap pair
reaches the rows there, and those rows are removed: the gap carries only
wires.

.. list-table::
   :header-rows: 1
   :widths: 36 14 16 34

   * - Macro
     - Turned
     - West edge
     - Pins face
   * - ``u_accum.g_base[0].u_sram.u_macro``
     - R90
     - 257.355 um
     - channel 1
   * - ``u_accum.g_base[1].u_sram.u_macro``
     - R270
     - 355.890 um
     - channel 1
   * - ``u_accum.g_acc[0].u_sram.u_macro``
     - R90
     - 437.355 um
     - channel 2
   * - ``u_accum.g_acc[1].u_sram.u_macro``
     - R270
     - 535.890 um
     - channel 2
   * - ``u_accum.g_acc[2].u_sram.u_macro``
     - R90
     - 617.355 um
     - east band

Every macro has a keep-out of 2 um on its long sides and 4 um at its ends,
made both by cutting the rows and by a hard placement blockage, so no cell
stands against a macro's pins.

Pins
----

Pins are placed by prefix, as the data flow asks, on Metal2 and Metal4 along
the north and south edges. Metal3 and Metal5 are allowed for the east and
west edges, which hold no pins.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - Ports
     - Edge
     - Place
   * - ``afe_*`` lane *l*
     - south
     - Grouped by lane in bit order, within 8% of the width either side of (*l* + 1) / (``LANES`` + 1)
   * - ``osc_*``
     - north
     - 4% to 46% of the width, under the top's repeater register
   * - ``clk_smp``, ``smp_rst_n``
     - north
     - 48% to 52%
   * - ``trk_*``, ``rpt_*``
     - north
     - 54% to 84%, towards the loop logic at the centre of the top strip
   * - ``cfg_*``, ``bist_*``, ``scan_*``, ``test_mode``
     - north
     - 86% to 98%, towards the control logic at the east end

Power grid
----------

The grid is Metal1 rails of 0.44 um along the rows and TopMetal1 straps of
4.4 um over the full height of the die, which are the partition's supply pins.
A VDD strap repeats every 36 um, and its VSS strap stands 6.65 um east of it.
With this offset no strap stands over a macro edge or inside a halo, each
column has one VDD strap over its VDDARRAY! pins, one over its VDD! pins and
at least one VSS strap, and each channel has a strap of each net. The straps
carry most of the vertical current of the top's partition row, so they are
as wide as the column pattern allows with a margin. A VSS strap east of an
R270 column binds: at 4.4 um it keeps 0.6 um to the column's east edge, and
with the VSS strap 13 um east of its VDD strap no strap wider than 3.1 um
would fit.

Stacked vias join the straps to the rails. They are kept to two cuts across a
strap, which leaves the Metal2 and Metal4 tracks under a strap partly free. Over
the macros a macro grid joins the TopMetal1 straps to the macros' Metal4 VDD!,
VDDARRAY! and VSS! pins with one row of cuts, to keep the Metal5 pads short,
since Metal5 carries the signals that cross the columns. Metal5 carries no
straps. The grid stage checks every supply net for connectivity and stops on
any via that could not be made.

Scan
----

After the grid, every flop is replaced by its scan twin under the same name
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on). Its scan enable goes to
``scan_en``, and its scan input to its own output until the chains are stitched
by location after placement, which loads each output as the chain will.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Kept out of the chains
     - Reason
   * - ``u_reset_sync.stage[0]``
     - First stage of the reset synchronizer. It samples the release of the asynchronous
       ``smp_rst_n``, and no chain may shift through it or end on it.

The stage also checks that every clock gate is the kit's test-enabled gate
``sg13g2_slgcp_1`` and that its test enable comes from ``scan_en``, so that
every gated flop shifts.

Placement
---------

Each register that captures a macro's read data is placed first, beside its
pin on the channel side and in the pin's row, and held there while the rest is
placed, because the read data leaves only about 0.6 ns for the wire and the
clock skew (Specification, "SRAM read path"). Left to
itself, timing-driven placement set these registers up to 177 um away and put
buffers in front of some. Global placement then puts a buffer on every port,
places for timing at a target density of 0.70 and repairs slew, capacitance
and fanout. A setup repair on the placement's wires follows, which may swap
pins and rebuild small cones of logic, and a second one after legalization
wins back what legalization costs. Kept to sizing and buffering, these
repairs left the accumulator's merge adders spread over 1.4 mm for 0.38 mm of
distance and the partition 0.39 ns short of setup before its ECO (run record
"Lost and wrong samples, release 2.3"). Placement runs use 8 threads. Signals are routed on Metal1
to Metal5.

Timing is reported after each placement stage at the slow corner, with the
derates and uncertainties of the constraints, in
``build/prx_part/reports/5_gplace.rpt`` and ``6_dplace.rpt``.

Checks
------

``make check-prx_part-floorplan`` holds the placed partition and the flow's
settings to the floorplan targets. The utilization of the layout is taken from
the routed partition, ``build/prx_part/11_final.def``, because the
specification's band applies to the final layout. The placed figure is printed beside it as a
``note:`` line and is not judged. The check fails on any of these:

* the utilization setting is not 62%, the routed cells and macros, without
  fill cells, fill the core below 60.5% or above 63.5%, or the routed DEF is
  missing,
* the signal layers are not exactly Metal1 to Metal5, or a pin layer lies
  outside Metal2 to Metal5,
* a macro is missing, not fixed, or not turned R90 or R270,
* a pair does not turn its pin edges to the channel between them, or a channel
  is wider than 40 um or narrower than ``channel_min``,
* a macro lacks its hard blockage over its halo, or a cell stands in a halo,
* an AFE port is not on the south edge, a lane does not stand east of the
  lane before it, or any other port is not on the north edge,
* a supply pin is not on TopMetal1, or a supply net has a strap on Metal5.

A routed utilization outside the band is printed as a ``pending:`` line, and
does not fail the check, while ``signoff/pending`` holds a row with the key
``prx_part-utilization``. Such a row fails the check once the figure lies in
the band, so that it is removed.

``make test-check-floorplan`` runs the same check, with an empty pending list, on
``tests/cases/floorplan_wrong_layers.tcl``, whose signals go up to TopMetal1,
with ``PRX_CHECK_EDIT=tests/cases/utilization_fault.tcl``, which removes every
third cell from each layout that the check reads. On the layout of run
release-6 the routed utilization falls from 65.93% to 50.47%. The test passes
only if the check fails with its verdict and names both faults in lines of
their own.
