Top placement
=============

The top was taken from a trial synthesis at ``LANES`` = 1 (32,787 cells
without buffers and ties) to detailed placement on its designed floorplan,
with the partition as an abstract written from the placed partition (896.64
x 1428.84 um, timing views from placement estimates). The stages of
``flow/prx_top`` ran with the shared scan swap, at 8 threads for placement.
The floorplan check passed, and failed as it must on the faults of
``tests/cases/prx_top_floorplan_wrong.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After global placement
     - After detailed placement
   * - Setup WNS, slow corner
     - -0.735 ns
     - -0.729 ns
   * - Setup TNS
     - -99.47 ns
     - -96.49 ns
   * - Hold WNS, ideal clocks
     -
     - -0.512 ns
   * - Free-area utilization
     -
     - 60.8%
   * - Die
     - 3863.04 x 1916.46 um
     -

The stages took 0.5 s for the floorplan, 2.8 s for the macros and pins,
1.5 s for the grid, 0.2 s for the scan swap, 54 s for global and 1.1 s for
detailed placement. The floorplan check took 9 s.

Finger-touch bus
----------------

These runs used the earlier trial netlist at ``LANES`` = 2. The first
placement put the bus's second stage halfway between its two ends, and the
output ports missed by 2.87 ns:

.. code-block:: text

   u_ftb_pipe.stage_north[142]/Q -> ftb_out[142]   required 2.81  arrival 5.68  slack -2.87

The first-stage inputs missed by 1.64 ns, because the channels have no rows:
the buffer of each ``ftb_in`` port stood far from its pin. Four rows under the
partitions now hold the south pins' buffers, and fences put the first stage
above its channel and the second stage in the central gap. Neither stage has
a failing path since.

Legalization
------------

On the same netlist, global placement left some cells over the partitions,
and legalization moved them by up to 824 um. A repeater of ``u_part2``'s oscillator words went
from 0.13 to 0.37 pF of load and the path from +1.19 to -3.92 ns. Hard
blockages over the channels did not change that. Legalizing before the setup
repair, then repairing and legalizing again, ends with no displacement left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step order
     - Setup WNS after detailed placement
     - Largest legalization move
   * - Repair, then legalize
     - -3.91 ns
     - 824 um
   * - Legalize, repair, legalize
     - -0.25 ns
     - 0 um

Remaining paths
---------------

The worst paths are logic inside the CORDIC's input stage, about 40 gates of
small load between registers, so the RTL has to split them:

.. code-block:: text

   -0.729  u_core.g_bin[*].u_cordic.* -> u_core.g_bin[3].u_cordic.vector_i[24]/D

The reset's recovery paths met (+0.74 ns) on this run. On a run of the same
netlist with 5% of placement growth in the outline, they missed by 1.09 ns: one synchronizer drives about 8,000 flops over 3.8 mm
through a chain of some 30 repair buffers, which a tree built like a clock
tree would replace.

Supply grid
-----------

The grid was analysed at 1.25 times the estimated peak: 119 mW a partition
and the top's own cells at an activity of 0.25, 0.59 W in all, with the twelve
taps as the only sources.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Limit
   * - Drop at the partitions' supply pins
     - 17.4 mV
     - 20.5 mV
     - 13.5 mV
   * - Largest current on TopMetal2
     - 74 mA
     - 74 mA
     - 129 mA on 11.5 um
   * - Largest current on TopMetal1
     - 49 mA
     - 82 mA
     - 147 mA on 14 um

The drop misses the top's share of 1.25% by about half. The vertical path
into the partition row limits it: a partition's own TopMetal1 supply straps
are 2.2 um wide. The clock root and the cells around it showed drops of up to
0.35 V, because the clock nets have no tree yet. Those cells are left out of
the figures above.

Unchecked
---------

No clock tree, routing or extraction was run. The partition's timing views
come from its placement with ideal clock nets, so their clock-to-output is
too long, and the views' hold figures mean nothing yet. Current density on
vias was read as the current of each via array, not per cut. The power is a
vectorless estimate, not the workload's.
