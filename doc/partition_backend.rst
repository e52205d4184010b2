Partition back end
==================

The partition is taken from its detailed placement to a routed layout, its
GDS and the views that the top reads. The stages follow ``dplace`` and each
reads the database of the one before from ``build/prx_part``:

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Stage
     - Database
     - Work
   * - ``stitch``
     - ``7_stitch.odb``
     - Scan chains by location, their buffers, legalization
   * - ``cts``
     - ``8_cts.odb``
     - Clock tree, SRAM clock pins, port budgets at the mean arrival, setup and hold repair
   * - ``groute``
     - ``9_groute.odb``
     - Global route, antenna diodes, hold and setup repair on the routes
   * - ``droute``
     - ``10_droute.odb``
     - Detailed route, fill cells, antenna and rule checks
   * - ``eco``
     - ``10_eco.odb``
     - Hold repair at the fast corner, routing of the nets it touched, fill
   * - ``finish``
     - ``11_final.odb``
     - DEF, netlist, scan trace, fanout check, parasitics per corner, final timing

You run them with ``make route-prx_part``, or one at a time with
``make STAGE-prx_part``. ``make gds-prx_part`` merges the GDS,
``make abstract-prx_part`` writes the LEF and the three Liberty views, and
``make picture-prx_part`` draws ``build/prx_part/prx_part.png``. The settings
are in ``flow/prx_part/backend.tcl``, arranged by stage. A stage runs again
exactly when one of its inputs changes, as the placement stages do.

Scan chains
-----------

The two chains are stitched after detailed placement, so that the scan swap
and placement stages stay as they are, and the buffers that stitching adds
are legalized at once. The scan flops are split west and east at the median
of their x coordinates, which makes the chains equal to within one flop.
Each half is ordered along a Hilbert curve over its own box, from the box's
north-east corner to its north-west corner, so that both ends of a chain lie
on the north edge with the scan ports. A serpentine of vertical strips was
tried first. Each strip that crossed the macro columns then had one hop of
about 780 um, and those hops loaded flop outputs on late paths.

Every hop longer than 100 um gets a buffer beside the flop that drives it.
``scan_in`` enters through a new buffer beside its pin, and the last flop of
each chain drives the existing ``scan_out`` buffer in place of its tie.
The stage then walks each chain from ``scan_in`` to ``scan_out`` on the
wired netlist. It fails unless every walk ends on its port and the chains
hold every edge-triggered register of the timing libraries, less the SRAMs
and the flops listed in ``scan_exceptions``, so that a flop left plain by
the scan swap is found as well. It also fails unless the chains differ by
at most 10% and ``scan_en`` reaches every scan enable through a tree of
buffers and an even number of inverters with no net above a fanout of 8.
``reports/scan_chains.rpt`` records each chain.

Clock tree
----------

The tree is built on ``clk_smp`` with leaf clusters of at most 8 sinks, the
kit's fanout limit, and a cluster diameter of 60 um. The SRAMs' clock pins
(``A_CLK`` and ``A_BIST_CLK``) are taken off the clock net first, so that the
tree balances the registers alone. Each macro then gets a buffer beside the
leaf buffer nearest its clock pins, on that leaf buffer's input net, so its
clock arrives with its registers' clock.

Two registers of the accumulator's merge stage, ``merge_grant`` and
``merge_dump``, start the longest paths. They select and clear 192 sum
inputs ahead of the 25-bit additions into ``store_sum``, and their own inputs
come straight from the fetch stage's registers. Their clock pins are moved
two levels up the tree, which clocks them about 0.38 ns early at the slow
corner.

The tree's cells are then held in place (``FIRM``). The timing repairs
otherwise move them while they make room, which spread the registers'
arrivals from 94 ps to 175 ps and raised the clock-pin slew at the slow
corner from 0.10 ns to 0.27 ns in one run.

With ``::clock_tree_built`` set, the constraints are read again, so that the
port budgets count from the registers' mean arrival. Setup is repaired to a
margin of 0.2 ns, since the slow corner's extracted wires carry 12% more
capacitance than the placement's estimate. Hold is repaired at the slow
corner to 0.03 ns, and to 0.12 ns at the SRAMs' data, address and control
pins, whose hold times (0.85 ns slow, 0.34 ns fast) grow faster between the
corners than the delay of the cells that pad them. For the repair alone, the
macros' clock pins carry the extra 0.09 ns as hold uncertainty. A margin of
0.1 ns everywhere padded the ``store_sum`` inputs and took 0.25 ns of their
setup slack. Into the SRAMs, 0.1 ns left one address pin 25 ps short at the
fast corner, and 0.15 ns crowded the channels with hold cells.

``flow/clocks.tcl`` reports, after the tree and on the final parasitics, the
mean arrival, the spread of the 722 port registers and of the macros from
it, the worst clock-pin slew and the largest fanout of a clock net. The
flow holds port registers to 2% of the period (0.130 ns), the tighter
reading of the bar, and the macros to the bar for a level with macros
(500 ps).

Routing
-------

Signals are routed on Metal1 to Metal5. The global router leaves 35% of the
Metal2 capacity, 50% of Metal3 and 85% of Metal4 and Metal5 to itself, so
that the detailed router keeps room for pin access and the SRAM pin edges.
The global route must end with no edge over its real track count, or it
stops. Edges over the reduced capacity, by one track each at the channel
mouths and the column ends, are reported and passed on.

Antennas are repaired with ``sg13g2_antennanp`` diodes on the global routes.
Hold is then repaired again, since the routes lengthen the clock wires
unevenly, and setup only where it misses 0.15 ns. The detailed router runs
on 8 threads, a fixed count because its result depends on it. Plain fill
cells then fill the rows, since the kit's decap cells break rule M1.b. The
stage fails on any violation that the router leaves, any antenna violation
and any marker of the router's own rule check.

Hold ECO
--------

The stages up to detailed routing repair hold at the slow corner only, and a
pin repaired there to a margin of 0.12 ns can still miss at the fast corner by
a few picoseconds, as a data pin of baseline macro 0 did by 13 ps. The ``eco``
stage takes ``10_droute.odb`` and repairs hold in mode ``func`` at the fast
corner alone, with the cells at 1.32 V and -40 C and the SRAMs at 1.32 V and
-55 C, as the PDK ships them. Mode ``bist`` times the same paths, and
``shift`` has its own hold slack at the fast corner.

The stage extracts the routed layout with the finish stage's rules and scales
the nominal model by the fast corner's factor. It first gives the cut layers
the technology LEF's resistance (20 ohm a cut from Via1 to Via4). The
platform's RC script, which the other stages source, sets them ten times
lower, and with those values the SRAM data pins read about 0.02 ns more hold
slack at the fast corner than sign-off finds.

The repair aims at ``eco_hold_margin`` (0.025 ns), added to the clock's hold
uncertainty for the repair alone. It adds cells only at endpoints under the
margin and sizes no cell down, since it cannot see the slow corner. It runs
inside an incremental global route. Every cell that it did not add or resize
is locked while the new cells are legalized. The wires of every net whose
pins changed or moved are destroyed, the detailed router routes them again
on its 8 threads, and the rows are filled again. Where the new routes break
an antenna rule, which the incremental route does not look at, the stage puts
a diode on the net and routes once more before the fill.

The stage then extracts the patched layout and times hold at the fast corner
and setup at the slow corner, whose views it reads after the fast ones. It
fails on any router violation, antenna violation or rule marker, on negative
hold at the fast corner, and where slow setup is negative and more than
``eco_setup_tolerance`` (3 ps) below its value before the repair. The setup
check is relative because this extraction reads the slow corner about
0.09 ns below sign-off's on the same layout. The reports are
``10_eco_before.rpt`` (endpoints under the margin), ``10_eco_fast.rpt`` and
``10_eco_slow.rpt``, and the extracted SPEF stands in ``build/prx_part/eco``.

Final views
-----------

The finish stage reads ``10_eco.odb`` and writes ``11_final.def`` and
``11_final.v`` (without fill) before extraction, which drops the router's
patches. It traces both chains in the final netlist, through buffers and
inverter pairs, from ``scan_in`` to ``scan_out``, and fails unless they hold
every scan flop. It fails on any
signal net above a fanout of 8 counted with the scan pins live, as in scan
shift. ``make test-flow-checks`` sees each check of the stitch and finish
stages and of the GDS merge fail on a fault of its own (Layout checks,
"Flow self-checks").

The extraction rules hold one nominal model. ``spef/typ.spef`` is that
model, and ``spef/slow.spef`` and ``spef/fast.spef`` scale its capacitance
by 1.12 and 0.88, the spread of the kit's other rule sets. The stage times
the slow corner on ``slow.spef``. Unlike the ECO, it keeps the platform's cut
resistance, so these files and the views written from them read hold into
the SRAMs about 0.02 ns better at the fast corner than sign-off does.

``flow/gds.py`` merges the GDS with KLayout, with the steps that the top's
script shares in ``flow/def_to_gds.py``. It reads the DEF with the
technology, cell and SRAM LEF from the PDK at run time, takes each cell's
layout from the kit's cell and SRAM GDS, and fails on any placed cell
without a layout. Pin shapes are written on the drawn metal and on the pin
purpose, with their names as labels, so that the top's wires reach them.

The abstract step writes ``abstract/prx_part.lef`` and one Liberty view per
corner from ``11_final.odb`` and the corner's SPEF, each in a session of its
own and from the constraints without their ``set_driving_cell`` lines.
