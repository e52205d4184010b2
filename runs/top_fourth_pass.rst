Top fourth pass
===============

This pass took the top's last setup misses of the release run (release-1,
-0.175 ns on 17 endpoints) and the two near misses of the own checks, flat
hold in shift and the partitions' clock levels. Every run below repeated the
top's ECO and finish stages at 8 threads on the routed database of
top-route-9 (``10_droute.odb``, the same in release-1), then flat timing in
every mode at the slow and fast corners.

Setup: clock skew against the last paths
----------------------------------------

The 17 endpoints fall into five families: the writer's discard counter
(``bist_discard_count[7:6]``, from the command decoder through the transmit
arbiter and the frame reader), the NCO phase (``nco_phase``, from
``windows_m1`` through the frame boundary and the phase sum), the phase
registers of repeater 0 at the west end (from the NCO's word through the
phase sum and 1.9 mm of wire), ``window_event``, and two CORDIC and filter
bits. In each, the capture register's clock arrives 0.26 to 0.35 ns before
the launch register's (release-1, slow corner):

::

   u_command.state[0]/CLK                          3.164 (launch, late)
   u_core.u_writer.bist_discard_count[7]/CLK       2.815 (capture, early)
   clock reconvergence pessimism                   0.169
   slack                                          -0.175

The ECO's setup repair had stopped at about -0.20 ns in three earlier
attempts (run record "Top third pass"). Flat timing of release-1 showed room
on the other side of every register but ``window_event``: the paths that the
registers launch have 0.30 ns (CORDIC) to 5.0 ns (repeater phase) of setup
slack, and their inputs 0.19 to 1.2 ns of hold at the fast corner.

The ECO now plans, after its setup repair, up to two ``sg13g2_buf_2`` clock
buffers ahead of each register whose setup still misses its 0.05 ns margin.
A buffer adds 0.123 ns at the slow corner beside the register (measured on
``bist_discard_count[7]``). The count is bounded by the slack of the paths
that the register launches and by its own hold at the fast corner, and setup
is repaired once more after the buffers (commit 2f00972).

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - Run
     - Change at the ECO
     - Finish setup (ns)
     - Flat setup (ns)
     - Result
   * - release-1
     - none (top-route-9)
     - -0.175
     - -0.175, 17 endpoints
     - as released
   * - top-eco-1
     - clock buffers, and the partitions' clock pins re-balanced to the top's
       mean on the routed parasitics
     - -2.881
     - not run
     - dropped
   * - top-eco-2
     - clock buffers (85 on 68 registers, 17 of them given two)
     - +0.006
     - +0.006 (func, bist)
     - kept
   * - top-eco-3
     - as top-eco-2, then a hold repair in shift with a margin of 0.05 ns
     - -2.965
     - not run
     - dropped

Run top-eco-2 gives, in flat timing with the partitions' netlists and
parasitics, setup +0.006 ns in func and bist at the slow corner and hold
+0.005 ns (func, bist, fast), +0.133 ns (slow) and +0.044 ns (shift, slow).
Shift hold at the fast corner stays at -0.003 ns on the 4 endpoints of
release-1. Its final DEF is the same as that of a second run of the committed
stage (same md5), and the clean-checkout run of commit 2f00972 rebuilds it.

Flat hold in shift
------------------

The 4 endpoints are ``afe_electrode[2]``, ``[4]`` and ``[5]`` into ``u_part0``
and ``smp_rst_n`` into ``u_smp_reset_in_sys.stage[0]``. The partitions' views
pass the same paths by 0.026 ns at sign-off. The difference is the port
budgets' reference: they count from the mean clock arrival at the registers
that the timing sees, and in flat timing the partitions' 19,548 registers,
0.06 to 0.14 ns earlier than the top's, move the mean about 0.03 ns earlier.
Run top-eco-3 added a repair of hold in both modes at the fast corner after
the routed edit, with 0.05 ns of margin in shift. It inserted 128 cells, and
the hold buffers on the AFE nets into ``u_part2`` were routed into wires of
0.37 to 0.50 pF: setup fell to -2.965 ns on the AFE inputs, and the repair was
dropped. This is the third attempt at the shift hold (signoff/pending).

Clock levels of the partitions
------------------------------

The tree stage brings each partition's registers within half a delay buffer
of the top's mean on the placement's estimate (-0.058 to +0.028 ns on
top-route-9). Routing then makes the top's registers later than that
estimate by 0.14 ns, and the partitions' clock pins by 0.06 to 0.08 ns, so
the routed top leaves them 0.062 to 0.141 ns early (release-1), and
``u_part3`` misses the own check's 0.130 ns. Run top-eco-1 re-balanced the
pins on the ECO's parasitics, which read the partitions 0.15 to 0.24 ns early
against the flat check's 0.06 to 0.14 ns, and added one or two buffers to each.
The later capture in the partitions made the hold repair buffer the AFE
inputs into the same long wires as in top-eco-3, and setup fell to
-2.881 ns at the finish stage. The re-balancing was dropped. The tree
stage's balance and this run are two attempts, and the own check stays in
signoff/pending.

The loop fix and a new layout
-----------------------------

The test of review finding T1 with ``LOOP_THRESHOLD`` lowered found T4: the
tracking loop compared the window after a dropped one with the window two
back (Design review, T4). The RTL fix (commit 337aa86) adds three registers to
each loop filter, and the top's netlist from synthesis changes, so the layout
of top-route-9 could not be kept. The top was laid out again from synthesis
at 8 threads on the outline of RTL freeze, and two changes of the floorplan
stages were tried on the way.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Run
     - Change
     - Finish setup (ns)
     - Result
   * - top-route-10
     - top-route-9's netlist; delay cells as the AFE and reset port buffers,
       and the partitions aimed 0.07 ns after the top's estimated mean at the
       tree
     - stopped
     - no overflow on the global route, which then wrote no congestion report
       and stopped its stage (fixed in commit ccb9599); result macro 3 hung on
       a leaf 640 um away and its clock came 0.595 ns late, which the finish
       stage's clock check stopped; dropped
   * - top-route-11
     - the loop fix, with the changes of top-route-10 and the widened SRAM
       leaf windows
     - -2.297
     - the ECO's hold buffers on the AFE inputs into ``u_part3`` were
       legalized north of the partitions; dropped with the port delay cells and
       the partitions' lead
   * - top-route-12
     - the loop fix and the widened SRAM leaf windows (commit ccb9599)
     - -0.691
     - global route with 1 congested edge; the ECO's first round left setup
       at -0.732 ns from -0.483 ns on rerouted nets
   * - top-eco-5
     - a second ECO round on top-route-12's ECO
     - -1.897
     - the same AFE hold buffer problem, on ``afe_electrode[20]``
   * - top-eco-6
     - two ECO rounds in two sessions, new cells driven from the south rows
       kept beside their drivers
     - +0.024
     - kept
   * - top-eco-7
     - the committed ECO (commit 202f326): two rounds in one session, then a
       hold repair at the fast corner in func and shift
     - +0.060
     - kept; flat timing passes every mode and corner

Without its last edit, top-eco-7 left shift hold at the fast corner 0.068 ns
short on 84 endpoints in flat timing, mostly the synchronizers' first stages
between the clock trees, which carry tck in shift. The ECO's repairs time the
functional mode only. With the last edit, flat timing of top-eco-7 gives
setup +0.013 ns (func and bist, slow), hold +0.028 ns (func and bist, fast),
+0.099 ns (slow) and +0.045 ns (shift, fast), and the worst hold across the
levels is +0.071 ns (``afe_electrode[7]`` into ``u_part1``). The clock
levels got worse on this layout: ``u_part2``'s registers lie 0.172 ns before
the top's mean at the slow corner (the same run without its last edit).

Clock levels at the ECO
-----------------------

The ECO of top-route-9 (top-eco-1) had re-balanced the partitions' clock pins
on the router's own extraction. That extraction read the top's registers
about 0.2 ns later than sign-off's extractor (mean 3.157 ns against 2.961 ns),
and its AFE hold buffers then broke setup. With the south-row rule in place
the ECO's last edit now extracts its layout with OpenROAD's extractor, as the
finish stage does, and adds the delay buffers that bring each partition
nearest the top's mean (rounded to whole ``sg13g2_buf_2`` steps of 0.12 ns)
before its hold repair in func and shift. On top-route-12 (run top-eco-8) it
added one buffer to ``u_part0`` and ``u_part3`` and two to ``u_part1`` and
``u_part2``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Slow corner, func
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - top-eco-7
     - -0.081 ns
     - -0.116 ns
     - -0.172 ns
     - -0.092 ns
   * - top-eco-8
     - +0.019 ns
     - +0.091 ns
     - +0.061 ns
     - +0.013 ns

The check allows 0.130 ns. Flat timing of top-eco-8 passes every mode and
corner: setup +0.013 ns (func and bist, slow), hold +0.028 ns (func and bist,
fast), +0.020 ns (shift, fast) and +0.100 ns (slow), and the finish stage
reads setup +0.060 ns. A first try of the same edit as a separate session on
top-eco-7's finished layout gave the same buffers, the same slacks and clock levels within 12 ps.

Slew of the scan enable
-----------------------

The clean-checkout run of commit 6be777f (record "Release run") failed the
top's electrical check on 22 pins, every one a scan enable: 2.75 ns against
2.51 ns at the slow corner. On top-route-12 a scan-enable buffer
(``rebuffer2362``, ``sg13g2_buf_8``) stood at x = 1415 um, 2.3 mm from its
eight loads in the receive FIFO at x = 3680 um, behind 0.63 pF of wire. The
repairs on the placement see such wires as estimates, and the ECO does not
repair slew. Three places for a repair of only the nets over their limit
(``repair_design`` with every other net held, the test ports free of case
analysis, a tenth of the limit in hand) were tried:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Where
     - Pins over
     - Finish setup (ns)
   * - top-eco-9
     - in the ECO's last edit, on wires estimated from the global routes
     - 0
     - -0.130
   * - top-eco-10
     - in the ECO's last edit, on the extracted wires
     - 0
     - -0.123
   * - top-finish-1
     - in the finish stage, as an edit of its own on release-4's ECO database
       (commit 3170517)
     - 0
     - +0.060

Inside the ECO the new buffers stood beside the hold repair's resized cells,
which legalization then moved, and a rerouted net of the correction path into
repeater 0 missed by 0.13 ns. In the finish stage every other cell is held:
the repair put 16 buffers on the 3 nets, no pin is over its limit at the slow
or fast corner, and flat timing passes as before (setup +0.013 ns, hold
+0.028 ns func fast, +0.020 ns shift fast).

Global route at the result macros
---------------------------------

Top-route-12's global route ends with one congested gcell edge, vertical,
capacity 5 and usage 6, at (2102.4, 1828.8) um on the south edge of result
macro 2, where the gcells that the macro edge cuts count too few tracks. Two
runs of the global-route stage alone on top-route-12's tree gave Metal2 and
Metal4 their whole capacity in a band along the result macros' south edges:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Band without the layer adjustment
     - Congested edges
   * - top-route-12
     - none
     - 1
   * - top-groute-1
     - 8 um below to 8 um above the macros' south edge
     - 22, along the band's lower edge
   * - top-groute-2
     - 36 um below to 8 um above
     - 107

The nets funnel into the band and congest where it ends, so both were
dropped, and the overflow stays in signoff/pending for the detailed router,
which clears it.

Not run
-------

* Sign-off and the own checks on these scratch runs; the release runs
  (record "Release run") measure the kept layout.
