Testbenches on the RTL
======================

Both benches were run through the sign-off command's function group
(``signoff run signoff/LEVEL.toml --only lock,design,bench``), which builds
each bench in Verilator and runs every run of its list once.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Bench
     - Items passed
     - Simulation
     - Commit
   * - ``prx_part_tb``
     - 11 of 11
     - 1.4 s
     - 78b87bc, and again on later commits
   * - ``prx_top_tb``
     - 13 of 13
     - 9.2 s
     - 93c49d6

The top's workload run printed:

.. code-block:: text

   figures: bench_electrode_ksps=2400 bench_tracking_latency_cycles=20 bench_ftb_latency_cycles=2

The electrode rate is half the locked goal of 4,800, because the design is
built with one lane a partition. This stays open in ``signoff/pending``.

Before they passed, the benches found these faults, each decided from the
specification:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Where
     - Fault and fix
   * - RTL
     - After BIST the partition kept the tracked electrodes of the window before
       the run. It now tracks electrode 0 until the first report after the run.
   * - RTL
     - With one lane the lane's ownership check divided by zero, which four-state
       simulation showed as an unknown ``burst_keep``. Two-state Verilator hid it.
   * - Model
     - A report was built before the baseline commits that follow the window's last
       sample, so a commit just after it could never give the other allowed report.
   * - Model
     - ``DROP[p]`` was read as zero, where one partial burst per lane had been
       dropped and counted.
   * - Cases
     - The top cases sent a baseline packet every 10 cycles, where the block takes
       one about every 18 cycles, so the last loads landed after the first window
       had closed. The loads are now spaced to finish before traffic.

Each bench was seen to fail on a deliberately wrong expectation (the
acknowledge delay in the partition bench, the IDCODE and the finger-touch
delay in the top bench), on scratch copies that are not kept.
