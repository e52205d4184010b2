Partition route
===============

The partition at ``LANES`` = 1 was taken from detailed placement to GDS with
the stages of the partition back end: scan stitching, the clock tree, global
and detailed routing and the finish stage, then the GDS merge and the three
timing views. The RTL was still changing during these runs, so the netlist
went from 29,234 to 29,249 cells without buffers and ties. Slack in the table
of runs is the flow's own, on the slow corner's extracted parasitics, and area
is that of the cells and macros at the last legalization. The last run
(partition-route-4) routed with no router violation, no antenna violation and
no marker of the router's rule check, and closed setup and hold in the flow's
own timing at the slow corner on its extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage of partition-route-4
     - Setup WNS
     - Hold WNS
     - Parasitics
   * - ``7_stitch``
     - +0.250 ns
     - not repaired
     - placement
   * - ``8_cts``
     - +0.358 ns
     - repaired
     - placement
   * - ``9_groute``
     - +0.240 ns
     - +0.075 ns
     - global routes
   * - ``10_droute``
     - +0.204 ns
     - +0.075 ns
     - global routes
   * - ``11_final``
     - +0.179 ns
     - +0.084 ns
     - extracted, slow (1.12 C)

The stages from stitching to the GDS took 75 s on 8 threads, 29 s of it in
the detailed router.

The chains hold 2,436 scan flops each, 46.3 mm and 47.6 mm of flop-to-flop
wire with 16 and 14 hop buffers, and the trace of the final netlist found all
4,872 scan flops on them. The tree has 1,341 buffers, a latency of 1.24 to
1.33 ns and 89 ps of skew as built. On the final parasitics the 722 port
registers lie within 0.066 ns of the mean arrival of 1.250 ns, the macros
within 0.083 ns, and the worst clock-pin slew is 0.170 ns at the slow corner.
The repairs added 639 hold buffers, and the global router 15 diodes.

Sign-off's layout and timing groups passed on partition-route-4, with the
DEF and GDS of the finish stage (``--only layout,timing``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   figures: ... power_mw=43.844 period_ns=6.5104 setup_slack_ns=0.2486 hold_slack_ns=0.003118 ...
   SIGNOFF PARTIAL prx_part (not signed off): 15 passed

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sign-off figure, partition-route-4
     - Value
   * - Setup slack, slow corner, ``func`` and ``bist``
     - +0.249 ns
   * - Hold slack, slow, typical and fast corners
     - +0.081, +0.041, +0.003 ns
   * - Hold slack in ``shift``, fast corner
     - +0.005 ns (``scan_in[1]`` to the first flop of chain 1)
   * - Port registers from the mean arrival, slow corner
     - 0.065 ns (bar 0.5 ns)
   * - Clock-pin slew, typical corner
     - 103 ps (limit 150 ps)
   * - Static drop, VDD and VSS
     - 0.285% and 0.240% (limit 0.6%)
   * - Power on the workload run
     - 43.8 mW, 7.1 mW of it in the clock
   * - Utilization, cells and macros over the core
     - 66.0%
   * - Router violations, opens, shorts
     - 0, 0, 0

The hold margin at the fast corner is thin: 3 ps at
``u_accum.g_base[0].u_sram.u_macro/A_DIN[4]``, from
``u_cfg.g_stage[0].word_q[4]``.

Stitching order
---------------

The first stitching ordered each half as a serpentine of vertical strips.
Setup fell from +0.538 ns after placement to +0.224 ns, on a path that started
at a flop whose output now also drove a hop across the macro columns:

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        3  0.153  0.965  0.946  0.946 ^ g_lane[0].u_lane.u_mixer.burst_sum[163]$_DFF_P_/Q

Every strip over the columns had one such hop of about 780 um. Each half is
now ordered along a Hilbert curve, which crosses the columns only a few
times, and every hop over 100 um gets a buffer at its start. Setup after
stitching was then +0.501 ns on the same netlist.

Clock tree
----------

The timing repairs after the tree moved the tree's buffers while they made
room for hold cells. The registers' arrivals, 94 ps apart as built, spread
to 175 ps (1.350 to 1.525 ns), and the clock-pin slew at the slow corner rose
to 0.271 ns. The tree's cells are now held in place after it is built, which
kept the arrivals within 1.352 to 1.465 ns and the slew at 0.112 ns.

With a newer netlist the tree stage ended at -0.153 ns and the finish stage
at -0.195 ns (TNS -2.226 ns). Every failing path started at
``u_accum.u_ctrl.merge_grant`` or ``merge_dump``, which select and clear the
192 inputs of the merge stage's additions and reached the tree late:

.. code-block:: text

   u_accum.u_ctrl.merge_grant$_DFF_P_/CLK   1.463 ns (launch)
   u_accum.u_ctrl.store_sum[99]$_DFF_P_/CLK 1.378 ns (capture)
   slack (VIOLATED)                          -0.153

Their inputs come straight from the fetch stage's registers, so their clock
pins are now taken two levels up the tree, which clocks them 0.38 ns early.
The tree stage then ended at +0.361 ns.

Hold margins
------------

A hold margin of 0.1 ns at every endpoint, meant for the SRAMs, padded the
``store_sum`` inputs as well. On the global routes it took setup from +0.255
ns to +0.009 ns, and the finish stage ended at -0.013 ns. The margin is now
0.03 ns, and the SRAMs' pins get their own through extra hold uncertainty at
the macros' clock pins during the repair.

With 0.1 ns into the SRAMs, sign-off found one hold miss at the fast corner:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.025354 ns (at least 0),
     u_accum.u_ctrl.store_electrode[5]$_DFF_P_/Q to u_accum.g_acc[0].u_sram.u_macro/A_ADDR[5]

Two remedies were tried on the same netlist before 0.12 ns was kept:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setting
     - ``8_cts`` setup
     - Final setup, slow
     - Final hold, fast
   * - 0.1 ns into the SRAMs (partition-route-3)
     - +0.361 ns
     - +0.001 ns
     - -0.025 ns (sign-off)
   * - 0.15 ns into the SRAMs
     - -0.060 ns
     - not routed
     - not routed
   * - 0.1 ns, SRAM clocks one level up the tree (0.23 ns early)
     - -0.104 ns
     - -0.164 ns
     - +0.028 ns
   * - 0.12 ns into the SRAMs (partition-route-4)
     - +0.358 ns
     - +0.179 ns
     - +0.004 ns

At 0.15 ns the repair reported that packed rows made cells give way to the
hold cells, which took setup slack. The fast-corner hold figures of the flow
come from a timing session on ``spef/fast.spef`` that the flow itself does
not run.

Fanout of the scan enable
-------------------------

The first sign-off run (partition-route-1) passed slack, at +0.218 ns of
setup and +0.007 ns of hold, and failed electrical in mode ``shift``:

.. code-block:: text

   fail fanout/shift/slow_1p08V_125C: 2 pins over; worst rebuffer2221/Y 9 (at most 8), rebuffer6695/Y 9 (at most 8)

Both were nets of the ``scan_en`` tree, to which the setup repair had added a
load. The repairs see ``scan_en`` held at 0 by case analysis and leave its
fanout alone. The clock and global-route stages now split any net of the
tree over the limit, and the finish stage fails on any signal net over a
fanout of 8. The next run passed all 28 items of electrical.

Global route
------------

The global route ends with edges over the capacity that the layer
adjustments leave (120 gcell edges by 146 tracks in partition-route-4), one
track each at the channel mouths and the ends of the macro columns, and none
over the real track count. Lower adjustments on Metal2 and Metal3 (0.5 down to
0.3) still left 17 to 61 such edges, and adjustments of their own over the
channels left 804 to 913. The closing note's values were kept, and the
detailed router cleared its 19,322 first-pass violations in eight passes.

A setup repair on the global routes to 0.25 ns, to cover the 0.17 to 0.21 ns
by which the extracted slow corner came out below the global-route estimate,
was taken back by the repair itself and left the final slack at -0.135 ns.
The repair on the global routes stays at 0.15 ns, and in partition-route-4
it was not needed.

Unchecked
---------

Only sign-off's layout and timing groups were run, on the database of each
run. The kit's DRC and LVS decks, the function, equivalence and crossing
checks and the partition's power grid beyond sign-off's ir check were not
run on these layouts. The flow repairs timing at the slow corner alone, and
the fast and typical figures above come from separate sessions. The SPEF of
the slow and fast corners scales the nominal extraction's capacitance by
1.12 and 0.88, since the rules hold one model. The utilization after the
tree is 66.04%, above the 62% that sized the core, as the tree, the hold
cells and the repairs added 23,500 um² of cells. The project's utilization
check of the final layout allows 61.5% to 66.0% and fails it by 0.04 points.
A cluster diameter of 100 um in place of 60 um saved 481 um² of cells but
left 66.00%, and setup at -0.328 ns. The partition's ``store_sum``
paths keep about 30 gates between registers and remain the latest paths.
