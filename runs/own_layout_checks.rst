Own layout checks, first run
============================

The six layout checks ran on a routed partition of the partition back end
(die 907.20 by 1443.96 um, 78,184 instances with fill) and on a placed top
(``6_dplace``, die 3905.76 by 1920.24 um, built with an abstract of a
partition of the same size), since no routed top exists yet. Every check therefore
ends in failure, at least for the reason that the top is not routed, and
every figure of the top is an estimate: its wires come from placement, its
clocks are ideal in the timing and its power is the vectorless estimate at an
activity of 0.2 on every net. The partition's power is that of sign-off's
power check on the same netlist (44.2 mW on the workload), times 1.25.
``make test-own-layout`` passed: each check failed on its fault.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Figure
     - Against
   * - Flat setup, ``func`` and ``bist``, slow
     - -0.271 ns, 36 endpoints
     - 0 ns
   * - Flat setup, every mode, fast
     - +1.987 ns
     - 0 ns
   * - Flat hold, every mode, slow and fast
     - -0.631 ns and -0.256 ns
     - 0 ns
   * - Setup across the levels, ``func``, slow
     - -0.076 ns (reset release into ``u_part2``)
     - 0 ns
   * - Drop inside the partition, VDD and VSS
     - 2.97 mV and 2.97 mV (0.28%)
     - 8.1 mV (0.75%)
   * - Drop of the top at its partitions, VDD and VSS
     - 6.97 mV and 6.64 mV
     -
   * - Drop of both levels added, VDD and VSS
     - 9.94 mV (0.92%) and 9.61 mV (0.89%)
     - 21.6 mV (2%)
   * - Worst drop of the top, VDD and VSS
     - 440 mV and 105 mV, at ``u_smp_clock_mux``
     - 13.5 mV (1.25%)
   * - Partition current density, worst layer
     - Via1 to Via4 at 11.2% of the LEF limit
     - 70%
   * - Top current density, worst layers
     - Via1 to Via4 at 1656%, TopVia2 at 131%
     - 70%
   * - Partition utilization
     - 66.28%
     - 61.5% to 66.0%
   * - Top free-area utilization
     - 60.01%
     - 58.5% to 61.5%
   * - Channels
     - 38.40 um, plain
     - 40 um
   * - TopMetal2 spacing (TM2.bR)
     - no place found, on the placed DEF
     - none
   * - Clock slew
     - not judged, no limit is set
     -

Findings
--------

The reset tree that ``flow/prx_top/gplace.tcl`` builds from 216 new
``sg13g2_buf_8`` cells is not joined to the supply nets, since no
``global_connect`` follows it. The drop check fails on these 432 supply pins,
and the solver leaves their current out. Sign-off's grid check will fail on
them too.

Before the top's tree, ``clk_smp`` runs from its clock mux to every register
of the top on one net, and the estimate puts that net's power in the mux. The
440 mV and the via currents of 13 mA at the mux come from this and will not
stand once the tree exists. Next to the north VSS tap at 80% of the width, one
single-cut TopVia2 carries 13.1 mA, 131% of the LEF limit, on the estimated
power. The tap stubs and bridges are joined by single cuts, and that place
needs more cuts whatever the final power is.

The partition's final utilization is 0.28 points over its band, because the
clock tree and the hold repair add cells after placement, which alone gave
64.2%.

The flat setup misses of -0.271 ns are paths of the partition's accumulator,
from ``u_accum.u_ctrl.merge_dump`` to the store registers, whose launching
registers take their clocks early inside the partition. With ideal
clocks the timer does not see that, so these paths read worse than in the
partition's own sign-off. The hold misses are at the result buffer's data
pins, which the top repairs only after its tree. The worst path across the
levels is the release of the top's ``clk_smp`` reset into each partition's
reset synchronizer, against its bound of one period.

What went unchecked
-------------------

With no tree at the top, the clock check measured the arrivals only for the
record: every offset between the levels failed and reads meaningless, since
the top's clock net has no buffers and a slew of about 23 ns. The current
densities of the top rest on the estimated power. The top's own power file
from sign-off could not be read, since sign-off has not run on a routed top,
so the check that such a file covers exactly the instances of the database
has been seen only at the partition.
