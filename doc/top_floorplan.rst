Top-level floorplan
===================

The top level is a die of 3826.56 um by 2003.40 um in release 2.0's outline,
about twice as wide as tall. The four partitions stand in a row along the
south edge, ``u_part0`` at the west, with plain channels of 38.4 um between
them. The top strip north of them holds the top's own logic, and the four
result-buffer macros stand along the north edge with their pins facing south
and a central gap between the two pairs. A band of 30.24 um along the north
and south edges carries the supply trunks, and the twelve TopMetal2 taps on
those edges are the top's only supply pins.

The stages are scripts of their own in ``flow/prx_top/``, with their settings
in ``flow/prx_top/settings.tcl``: ``floorplan.tcl``, ``macros.tcl`` (which
places the pins too, since they follow the macros), ``grid.tcl`` (which adds
the taps), then the common scan swap ``flow/scan.tcl``, ``gplace.tcl`` and
``dplace.tcl``. Each reads the database of the one before from
``build/prx_top`` and writes its own, ``1_floorplan.odb`` to ``6_dplace.odb``,
and the last also writes ``6_dplace.def``. The settings are those of release
1.2's outline, and the outline that make's ``TOP_OUTLINE`` names sets its own
values over them from ``flow/prx_top/outline_NAME.tcl``: ``narrow``, release
2.0's and the default, or ``compact``. ``TOP_OUTLINE=frozen`` builds release
1.2's outline with no such file. Give each outline a ``BUILD_ROOT`` of its
own, since the stamps of every stage name the outline and a change redoes the
top from its floorplan. The partition enters as the abstract that
``flow/prx_top/abstract.tcl`` writes from the partition's database (see
`Partition abstract`_).

You build the top with ``make place-prx_top``, or one stage at a time with
``make STAGE-prx_top``. The stamps of every stage include the scripts of
``flow/prx_top`` and the partition's views, so a new partition redoes the
top from its floorplan. The stages read the sign-off's technology and cell
LEF from ``flow/kit.tcl``, the OpenROAD platform's, so that sign-off reads
the top's DEF back with the vias that it was written with, and lay the
tracks of Metal1 to Metal5 on the cells' pitches of 0.48 um and 0.42 um, as
the partition does. TopMetal1 carries signals at the top, and its tracks lie
every 3.28 um, its width and spacing of 1.64 um each, because wires on the
platform's pitch of 2.28 um break the spacing rule. The back end is described
in the top-level back-end document.

Outline
-------

The outline follows from the partitions and the top's free area, which is
the core less the four partitions. Release 2.0's outline takes its width from
the partition row and its height from the standard-cell area of the final
layout, *A*\ :sub:`final`, with the four result-buffer macros at 60% of the
free area:

    *A*\ :sub:`core` = 4 *A*\ :sub:`part` + (*A*\ :sub:`final` + *A*\ :sub:`SRAM`) / 0.60

The row of four partitions of 907.68 um, three channels of 38.4 um and two
side margins of 10 um is rounded up to 7,846 sites (0.48 um), a core of
3766.08 um, and the bands of *b* = 30.24 um make the die 3826.56 um wide. The
side margins hold no strap pair and no row. *A*\ :sub:`final` is release
1.2's final standard-cell area less what the shared tie cells save
(853,673 um²), and the height is rounded to the nearest whole row (3.78 um).
That gives a core of 3766.08 x 1942.92 um (514 rows) and a die of
3826.56 x 2003.40 um (7,666,130 um²), with a free area of 2,060,854 um². The
routed top fills it to 60.02% (run release-10). Where the partition row or the
strip does not fit, the stage widens or raises a derived outline.
``build/prx_top/floorplan.rpt`` records each figure and every change that the
stage makes. The specification derives the outline ("Narrow outline").

Release 1.2's outline stays buildable with ``TOP_OUTLINE=frozen``, where
``outline`` in the settings fixes it at 3907.20 x 2003.40 um. Its side margins
of 50 um each hold a strap pair. It was derived for an aspect ratio of 2, with
the synthesized cells plus 10% for the port buffers and placement repair in
place of *A*\ :sub:`final`, and frozen 24 rows taller than that derivation,
which did not route (Specification, "Areas and utilization" and "RTL freeze").
A given outline is taken as it stands, and stops the stage if it does not fit
or does not lie on whole rows and sites. The compact outline of the fifth
attempt, which ``TOP_OUTLINE=compact`` selects, is laid out for the die-area
goal (Specification, "Compact outline").

Macros
------

The partitions are found by master name and placed R0 in name order from
west to east, four rows (15.12 um) above the south band and centred on the
die, at a pitch of the partition width plus the channel. The rows under them
hold the buffers of the south pins, because the channels keep no rows.

The result-buffer macros (702.83 x 136.97 um) are found by master name and
placed in one of two arrangements, which ``result_arrangement`` selects:

* ``row``: R0, so that every signal pin lies on the south edge, against the
  core's north edge, in name order, two west and two east of a central gap
  of 300 um. Release 2.0's outline uses it with the macros of a pair 40 um
  apart (``result_pair_space``), release 1.2's with 20 um. The finger-touch
  bus climbs from its first stages above channels 0 and 2 through the gaps
  within the pairs to the central gap, and on the narrower strip gaps of
  20 um overflowed Metal2 by one track on 9 gcell edges after the tree (run
  top-r2-1).
* ``ends``: a stack of two at each end of the strip, the upper macro R0 on
  the core's north edge and the lower one mirrored (MX), 45.36 um below it,
  so that both face the gap between them with their pins. The west stack
  stands at the core's west edge and the east one 150 um from the east edge,
  which leaves room for the east pins and the link logic. The middle of the
  strip then keeps its full height on every layer. At the derived outline
  it overflowed the global route by about 2,100 tracks after the tree, beside
  the east stack.

The ``ftb_out`` pins stand within 300 um around the centre of the north edge
in either arrangement.

Rows stop 20 um from a macro's sides and 3.5 um from its ends. The side halo
is wider than half a channel, so no row is left in a channel, and a hard
placement blockage over each channel keeps global placement from putting
cells there. A hard blockage of 10 um keeps cells off the result buffer's pin
edge.

Pins
----

Pins are found by name and placed on Metal2 and Metal4 on the north and south
edges and on Metal3 and Metal5 on the east edge, at least 2 um from a macro
edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Ports
     - Edge
     - Place
   * - ``afe_*`` of lane *k*
     - south
     - Under partition *k* / ``LANES``
   * - ``ftb_in[64:0]``, ``[128:65]``, ``[192:129]``
     - south
     - In the channels east of ``u_part0``, ``u_part1`` and ``u_part2``
   * - ``ftb_out[192:0]``
     - north
     - In the central gap of the result buffer
   * - ``clk_smp``
     - north
     - At the centre of the edge
   * - All others
     - east
     - Beside the top strip, from the partitions' north edge to the core's north edge

Power grid
----------

The grid has these parts:

* Metal1 rails of 0.44 um along the rows, joined by stacked vias of two cuts
  across a strap to every TopMetal1 strap that crosses them.
* TopMetal1 pairs of 6 um straps, 2 um apart, repeated 16 times per partition
  pitch and set half a pitch off the channels. Over the partitions they are
  cut away, since a partition's TopMetal1 is its own grid.
* One TopMetal1 pair of 14 um straps, 2.4 um apart, centred in each channel. A
  pair stands 4 um clear of the partitions. Release 1.2's outline has a pair in
  each side margin too. Release 2.0's side margins of 10 um have no room for
  one, and the ring's TopMetal1 sides carry that current.
* TopMetal2 straps of 24 um over the whole die, a VDD and a VSS strap about
  every 60 um. The pitch is stretched so that the partition height is a whole
  number of half pitches, which puts both partition edges in the middle of a
  gap between straps. The partition's 1447.74 um hold 48 half pitches, so the
  pitch is 60.32 um.
* A ring in the edge bands, whose TopMetal2 sides are the north and south
  trunks: VSS outside on 11.5 um, 5 um of space, VDD inside on 11.5 um. Its
  TopMetal1 sides close it on the east and west. The top's VDD straps on
  TopMetal1 end at the inner trunk.
* A macro grid of Metal5 straps of 2.0 um every 20 um over each result-buffer
  macro, joining its Metal4 VDD!, VDDARRAY! and VSS! pins to the TopMetal1
  straps above.
* A macro grid over each partition that joins the TopMetal2 straps to the
  partition's TopMetal1 supply pins with TopVia2.
* A TopMetal1 stub from every partition supply strap that reaches the
  partition's south edge down to the trunk of its net, with an array of
  TopVia2 cuts on the trunk, two columns wide where the strap allows, so that
  the south taps feed the partitions from below as well as through the
  channels.

Every TopMetal2 line wider than 5 um keeps 5 um from its neighbours, as the
kit's TM2.bR asks for runs over 50 um. The floorplan check measures it.

Supply taps
~~~~~~~~~~~

The taps stand at 20, 50 and 80% of the die width on the north and south
edges, as the integration notes list them ("Supply taps"). A VSS tap is part
of the outer trunk. A VDD tap is the end of a 20 um stub that passes through a
30 um break in the outer trunk (5 um of space on each side) to the inner
trunk, so that every tap of both nets reaches the grid. The breaks also drop
the outer trunk's vias there. A TopMetal1 bridge under the stub joins the two
pieces of the outer trunk again, reaching 10 um onto each with an array of
TopVia2 cuts. Without it each VSS tap, 15 um east of a break, fed its trunk
only towards the east, and VSS dropped 1.8 mV more than VDD. Where a TopMetal1
VSS strap stands within 1.64 um (``strap_space``) of a bridge's end, the bridge
reaches over that strap, because the router flags the narrow space between
the two shapes. The taps move with the die width, and on release 2.0's
outline a VSS strip strap stood 1.07 um from the bridge at each 80% tap (run
top-r2-2), so those two bridges are 57.06 um long.

The grid stage checks that every shape of both nets is connected. It also
counts the vias that the grid builder could not make, in
``build/prx_top/reports/grid_failed_vias.rpt``, and goes on: such a via lies
where a strap end was trimmed short of a crossing, and the strap stays joined
at its other crossings (one on the trial layout).

Sizing
~~~~~~

The sizes come from the power estimate and the limits of the specification
("Sizes and margins"): 0.56 A a rail at 1.25 times peak, 70% of the technology
LEF's DCCURRENTDENSITY, and the top's drop share of 13.5 mV.

The current is largest where the taps join the trunks, up to 74 mA, which is
3.7 mA/um on a 20 um tap and 6.4 mA/um if it all ran in an 11.5 um trunk. A
channel strap carries up to 82 mA, 5.8 mA/um on 14 um, and no TopVia2 array
carries more than 24 mA, well under 7 mA a cut. The drop is set by the
vertical path into the middle of the partition row. On the trial layout a
channel strap of 14 um over the partition height of 1429 um had 2.1 ohm, and
the TopMetal1 supply straps of one partition (then 2.2 um every 36 um) had
about 0.57 ohm in parallel, so the partitions carry most of the vertical
current themselves. Feeding them from both ends, through the south stubs as
well as from the strip, halves the length that it runs. With the partitions
alone drawing current (125 mW each, on the trial layout at ``LANES`` = 2), the
stubs took the drop from 23.3 to 18.3 mV on VDD and from 30.0 to 22.5 mV on
VSS.

About half of the rest was the partitions' own straps, then 2.2 um wide, and
the other half the spreading of each tap's current along its edge, which
the run record "Top supply grid" measures. The partition's straps are now
4.4 um, about 0.28 ohm in parallel, the widest that its macro columns allow
with a margin (Partition floorplan, "Power grid"). With them, TopMetal2 straps
of 24 um and the bridges, the estimate at the partitions' supply pins is
13.0 mV on VDD and 12.2 mV on VSS at 1.25 times peak, within the share of
13.5 mV. Those estimates are of the trial layout. The integration notes give
the drop and current density of the routed top ("Static drop and current
density").

Scan
----

The common scan swap replaces every flop by its scan twin, except these,
which stay plain flops:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Flops
     - Reason
   * - ``*sync.stage[0]``, ``u_*_reset_in_*.stage[0]``
     - First stage of a synchronizer, which samples an asynchronous signal
   * - ``u_tap.*``
     - The TAP, which runs on ``tck`` while the chains shift

Placement
---------

The four rows under the partitions are an exclusive fence for the buffers
of the south pins (``afe_*`` and ``ftb_in*``), and the side margins beside the
partition row are blocked. Left open, they took logic and about 700 repair
buffers whose nets ran up the channels and the margins. Each partition's
oscillator repeater is fenced over the partition's ``osc_`` pins, at a
density of 0.3, and a fence under a macro is widened to keep that density.

Global placement fences the finger-touch bus. The first-stage register of
each bit stands in a box of 160 x 60 um in the strip just north of the
channel that its bit crosses, and the second stage in a box of 200 x 80 um at
the north end of the central gap, by the ``ftb_out`` pins. Without the fences
the placer spreads the stages between their ends, and the bus missed by
2.9 ns.

The reset synchronizer of ``clk_smp`` and its test bypass are held in the
middle of the strip during global placement, 60 um north of the partitions.
Its release reaches registers at both ends of the strip and every
partition, and from the east end, beside its pin, the tree ran 3 mm. After
global placement the stage takes out the buffers that placement put on the
synchronized reset and builds it again as a tree by place: the loads are
split in halves across the longer side of their box until each group fits
the fanout limit of 8, and each group gets a ``sg13g2_buf_8`` at its centre.
Left to timing-driven placement, the release ran through chains of some 30
buffers and missed recovery by up to 0.58 ns. The tree meets it by 0.57 ns.

The stage then buffers every port, ``scan_en`` and ``test_mode`` too, which
the port buffering skips because case analysis holds them, keeps every port
buffer through the later repairs, places for timing and routability at a
density of 0.70, repairs slew and load, legalizes, repairs setup, repairs the
slews that the new buffers leave and legalizes again. Placement and routing
read the same layer adjustment, 0.15 on Metal2 alone, because the strip
carries every bus between the partitions and the loop logic along its
length. Legalizing before the setup
repair matters here, because global placement leaves some cells over the
partitions, which legalization moves by up to 800 um. Placement runs use 8
threads. Signals are routed on Metal1 to TopMetal1, and TopMetal2 carries only
the supplies. Timing is reported after each placement stage in
``build/prx_top/reports/5_gplace.rpt`` and ``6_dplace.rpt``.

On release 2.0's outline (``tie_fanout`` of 8) the stage shares the tie cells
after the first legalization: each tie drives up to eight cell pins within
80 um (``tie_span``), and every later repair keeps off the tie nets, because a
buffered tie net reached the CORDIC of bin 2 with a slew of 3.9 ns (run
top-full-3). Pins of the partitions and the result buffer keep a tie of their
own. The sharing saved 29,321 um² on the placement of run top-r2-1, which the
outline's height counts on. Release 1.2's outline gives every tie pin a tie
cell of its own.

Partition abstract
------------------

``make abstract-prx_part`` runs ``flow/prx_top/abstract.tcl`` on the
partition's database and writes into ``build/prx_part/abstract``. With
``PRX_ABSTRACT_VIEW=lef`` the script writes ``prx_part.lef``, with every layer
that the partition uses blocked over its area and its TopMetal1 straps as
supply pins. With ``slow``, ``typ`` or ``fast`` it writes
``prx_part_CORNER.lib`` from that corner's libraries alone, so make runs it
once per corner, each in a run of its own. A view written with several
corners loaded takes the slow clock-to-output and hides hold misses at the
top. The constraints are read in the functional mode without their
``set_driving_cell`` lines, which would count the clock port's driver into
every arc.

Make writes the views from the routed partition
``build/prx_part/11_final.odb`` with the extracted parasitics of
``build/prx_part/spef/CORNER.spef``, and the script stops when a SPEF is
missing. It takes parasitics estimated from placement only when you set
``PRX_ABSTRACT_ESTIMATE=1`` by hand, for a placed partition, so that such a
view never stands in for a routed one unnoticed. The routed views carry the
clock pin's insertion delay (``max_clock_tree_path``, about 1.6 ns at the
slow corner), which the top's tree allows for. A view of the placed
partition gives its unbuffered clock net some 17 ns there, which no tree can
balance.

Checks
------

``make check-prx_top-floorplan`` runs ``scripts/prx_top_check_floorplan.tcl``,
which reads ``build/prx_top/6_dplace.def`` in OpenROAD and holds it to the
floorplan targets. It prints a line for each
item and ends with ``FLOORPLAN PASS``, or with ``FLOORPLAN FAIL`` and exit
code 1. Only the utilization is taken from the routed top,
``build/prx_top/11_final.def``, because the specification's band applies to
the final layout and about four points are added after placement. The placed
figure is printed beside it as a ``note:`` line and is not judged. The check
fails on any of these:

* the routed top's cells and SRAMs, without fill cells, use less than 58.5% or
  more than 61.5% of the free area, or the routed DEF is missing,
* a partition is missing, out of name order, not R0, or its south edge is not
  30 to 50 um from the die's south edge,
* a channel is wider than 40 um, holds a row or a cell, or a cell stands in a
  macro's keep-out,
* a result-buffer macro is not R0 on the core's north edge, has a signal pin
  off its south edge, or stands on the wrong side of the centre,
* a pin is off its edge as in the pin table, or on TopMetal2,
* the signal layers do not stop at TopMetal1, or a signal has a TopMetal2
  shape,
* two TopMetal2 supply lines break TM2.bR,
* a supply net has other than six taps, or a tap is not on TopMetal2, not on
  the north or south edge, more than 25 um from 20, 50 or 80% of the width,
  not on a wire of its own net, or on one of the other net, or any other pin
  is a supply pin.

With ``PRX_CHECK_EDIT=tests/cases/prx_top_floorplan_wrong.tcl`` the check
applies six faults: every third standard cell removed from the routed top
(57.18% falls to 43.91% on the layout of run release-6), and on the placed top a
channel widened to 48.4 um, a macro turned MX, a VSS tap moved 60 um, an
``ftb_out`` pin on the east edge and an 8 um TopMetal2 line 3 um from a strap.
``make test-check-prx_top-floorplan`` runs it so, with no row of
``signoff/pending`` read, and passes only if the check ends with ``FLOORPLAN
FAIL`` and names each of the six faults in a line of its own. ``make checks``
runs the checks of both levels and their tests, and CI runs it after both
levels are routed.
