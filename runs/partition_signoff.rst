Partition sign-off
==================

The first whole sign-off run of the partition (partition-full-1) ran
``signoff run signoff/prx_part.toml`` on the layout of partition-route-4
(commit 3a39ed6, ``LANES`` = 1, TopMetal1 straps of 2.2 um). It passed 27
checks and failed two:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2551 s
           fail rule/NW.b1: 213 of '5.1.NW.b1 : Min. PWell width between NWell
           regions (different net) is 1.8 um' at (534.83, 1110.98) in prx_part ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prx_part
   figures: synth_cells=29930 ... power_mw=45.581 setup_slack_ns=0.2486
            hold_slack_ns=0.003118

Every NW.b1 marker stood on the long edge of a macro column (x = 257.4,
321.9, 355.7, 535.7 and 681.9 um), between the well of the last cell of a row
and the macro's own well, 1.67 um apart. The rows stopped at a halo of 2.0 um.
They now stop at 2.5 um, which leaves 2.17 um. The ``record`` check needs a
whole run with ``--record``, which has not been made.

The same layout also passed bench (11 of 11), gatesim (16 of 16), coverage,
mutants, equiv, rtl, crossings, structure, lvs, routing, antenna, grid, power
(45.6 mW), ir, slack (63 of 63) and electrical.

Later layouts
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Change
     - Sign-off checks run, result
   * - partition-route-5
     - halo 2.5 um, straps 4.4 um, merge controls copied per adder (commit 9e56440)
     - drc passed (3 of 3). Slack: setup +0.058 ns, hold -0.002 ns at the fast corner
       (one endpoint, ``u_cfg.g_stage[0].word_q[13]`` to ``A_DIN[13]`` of baseline macro 0).
       Electrical: ``scan_en`` met logic with no buffer
   * - partition-route-6
     - the scan enable tree keeps the port on buffers alone (commit after 9e56440)
     - see the table of runs

A trial with an SRAM hold margin of 0.13 ns in place of 0.12 ns (not kept)
closed the fast-corner hold but cost setup: the flow's own final slack fell
from -0.052 ns to -0.466 ns, so the margin stays at 0.12 ns and the 2 ps
miss is listed in ``signoff/pending``. The flow repairs hold at the slow
corner only, which is why the fast corner can miss by a few picoseconds.
