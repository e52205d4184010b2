Partition hold ECO
==================

Sign-off of partition-route-6 missed hold at the fast corner (1.32 V, -40 C)
by 13 ps on one endpoint, ``u_cfg.g_stage[0].word_q[19]`` to ``A_DIN[19]`` of
baseline macro 0, in modes ``func`` and ``bist``. The flow repaired hold at
the slow corner only, and a larger SRAM hold margin in the clock tree stage
had closed that pin only at 0.41 ns of setup. The new ``eco`` stage repairs
hold at the fast corner on the routed database, and the finish stage now
reads its result (Partition back end, "Hold ECO").

Run partition-eco-1 rebuilt the partition with ``make gds-prx_part
abstract-prx_part``. The new settings in ``flow/prx_part/backend.tcl`` made
every stage from stitching on run again, and these reproduced
partition-route-6 up to detailed routing: the ECO's figures before its repair
equal those that the same script gave on the earlier ``10_droute.odb``. The
stages from stitching to the abstract took 85 s on 8 threads, about 11 s of
it in the ECO.

.. code-block:: text

   eco: before the repair, slow setup WNS -0.078 ns, fast hold WNS -0.016 ns, 8 endpoints under 0.025 ns
   eco: 15 cells added or resized
   eco: 29 nets touched, 16 wires destroyed
   eco: 0 violations left by the router
   eco: 0 antenna violations, 0 markers from the rule check
   eco: slow setup WNS -0.078 ns before, -0.078 ns after; fast hold WNS -0.016 ns before, 0.032 ns after

The 8 endpoints were seven data pins of baseline macro 0 and the scan input
of ``u_cfg.cfg_rdata[31]``. The repair added 7 buffers and resized 8 cells,
and the router took 29 nets anew with no violation left.

Sign-off's timing subset (``--only slack,electrical,routing,antenna``, out
folder ``build/signoff/part_eco_t``) then passed all 98 items, and ``drc``
and ``lvs`` (``build/signoff/part_eco_d``) passed 3 of 3 and 10 of 10:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Sign-off figure
     - partition-route-6
     - partition-eco-1
   * - Setup, slow corner, ``func`` and ``bist``
     - +0.013 ns
     - +0.013 ns
   * - Hold, ``func`` and ``bist``, slow corner
     - +0.043 ns
     - +0.133 ns
   * - Hold, ``func`` and ``bist``, typical corner
     - +0.005 ns
     - +0.066 ns
   * - Hold, ``func`` and ``bist``, fast corner
     - -0.013 ns
     - +0.028 ns
   * - Hold, ``shift``, fast corner
     - +0.015 ns
     - +0.034 ns
   * - Router violations, electrical and antenna items failed
     - 0, 0, 0
     - 0, 0, 0

The worst hold path at the fast corner is now ``u_cfg.g_stage[1].word_q[11]``
to ``A_DIN[43]`` of baseline macro 0. The worst setup path is unchanged, from
``u_accum.g_acc[0].u_sram.rdata[25]`` to ``u_accum.u_ctrl.store_sum[49]``.

Extraction
----------

With the finish stage's extraction as it stands, the pin that sign-off found
13 ps short read +0.008 ns at the fast corner. The platform's RC script,
which every stage but the ECO sources, gives the cut layers 2 ohm, and the
technology LEF and sign-off give them 20 ohm (Via1 to Via4). With the LEF's
values the same extraction read -0.016 ns, so the ECO sets them before it
extracts. After the repair it read +0.032 ns where sign-off found +0.028 ns.

At the slow corner the flow's extraction reads setup 0.09 ns below sign-off's
on the same layout (-0.078 ns against +0.013 ns), and 0.065 ns below with the
platform's cut resistance (the finish stage's -0.052 ns). The ECO's setup
check therefore compares the slow corner before and after the repair rather
than with zero.

Two earlier tries were not kept. A plain hold repair to 0.025 ns also padded
ends that already met the margin, the ``osc_`` input registers among them, with
383 buffers and 43 resized cells for the same 8 endpoints. Limiting its
passes stopped it at +0.016 ns, short of the margin. The margin is now added
to the clock's hold uncertainty for the repair, whose own margin is -0.001 ns.

Comments in ``flow/prx_part/backend.tcl`` were reworded after the whole
run below, so make rebuilt the back end once more. It wrote the same
``10_eco.odb``, ``11_final.def``, ``11_final.v`` and ``spef/slow.spef``, byte
for byte.

Checks of the stage
-------------------

Each of the stage's own checks was seen to fail on a bad setting, in a
scratch copy of ``flow/`` on the same ``10_droute.odb``:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Setting
     - Result
   * - ``eco_hold_margin`` -0.05 ns
     - nothing repaired, ``eco: fast hold WNS -0.016 ns after the repair``, exit 1
   * - ``eco_hold_margin`` 0.2 ns
     - 3,215 buffers, ``eco: slow setup WNS fell from -0.078 ns to -0.217 ns``, exit 1

Whole run
---------

The whole sign-off run partition-full-2 (``signoff run
signoff/prx_part.toml --record``, out folder ``build/signoff/part_full_2``)
ran on the layout of partition-eco-1 in 80 minutes on 4 cores. It passed
every check that applies and wrote the first rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 104 (control): rtl/prx_tracker.sv:237: 'event_index_q[i] == tag_q[lane_slot[i]]' stuck at 1
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=29963 ... cell_area_um2=6.0028e+05 wire_length_um=1.8564e+06 power_mw=44.548
            period_ns=6.5104 setup_slack_ns=0.013117 hold_slack_ns=0.027918 ...
   SIGNOFF PASS prx_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The 28 checks passed are lock, design, size, structure, equiv, antenna,
placement, lvs, grid, bench, crossings, routing, macros, parasitics,
electrical, corners, slack, coverage, rtl, power, drc, ir, gatesim,
exceptions, constrained, clocks, sdc and mutants. Frozen, rebuilt, levels,
goals and faults have nothing to judge in this configuration, and record
only wrote its figures in this run.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sign-off figure, partition-full-2
     - Value
   * - Setup slack, slow corner, ``func`` and ``bist``
     - +0.013 ns
   * - Hold slack, slow, typical and fast corners, ``func`` and ``bist``
     - +0.133, +0.066, +0.028 ns
   * - Hold slack in ``shift``, fast corner
     - +0.034 ns
   * - Clock skew, and port registers from the mean arrival, worst corner
     - 0.221 ns, 0.144 ns (bar 0.5 ns)
   * - Clock-pin slew, typical corner
     - 115 ps (limit 150 ps)
   * - Static drop, VDD and VSS
     - 0.239% and 0.202% (limit 0.6%)
   * - Power on the workload run
     - 44.5 mW, 7.6 mW of it in the clock
   * - Utilization, cells and macros over the core
     - 65.9%

Unchecked
---------

The finish stage still extracts with the platform's cut resistance, so its
SPEF, the flow's final slack and the partition's three Liberty views read hold
into the SRAMs about 0.02 ns better at the fast corner than sign-off. The top
reads those views. The ECO repairs mode ``func`` alone. Modes ``bist`` and
``shift`` were judged by sign-off only. The project's utilization check of the
final layout was not run again on this layout. It failed partition-route-4 by
0.04 points, and the ECO adds 7 buffers.
