Top placement after the core rework
===================================

The top was placed again from ``make place-prx_top`` on the reworked datapath
core (31,595 cells without buffers and ties, against 66,205 before), with
the routed partition's abstract and its extracted parasitics. The stages now
read the sign-off's technology LEF, lay the tracks on the cells' pitches and
build the reset tree described below. The floorplan check passed, and so did
its test on the five faults. Sign-off's early run on the placed DEF passed
its sdc, constrained and exceptions checks in all three modes and corners.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (top placement)
     - After
     - Final scripts
   * - Setup WNS, slow corner
     - -0.729 ns
     - -0.110 ns
     - +0.207 ns
   * - Setup TNS
     - -96.49 ns
     - -0.757 ns
     - 0.000 ns
   * - Hold WNS, ideal clocks
     - -0.512 ns
     - -0.631 ns
     - -0.648 ns
   * - Free-area utilization, placed
     - 60.8%
     - 59.8% (expected)
     - 60.1%
   * - Die
     - 3863.04 x 1916.46 um
     - 3905.76 x 1920.24 um
     - 3905.76 x 1920.24 um

The last column is the same netlist placed again after the back end's
changes to the placement stage: buffers on ``scan_en`` and ``test_mode``, the
port buffers kept through every repair and the TopMetal1 tracks at 3.28 um.
Its latest paths are the result buffer's read data into the registers beside
each macro (+0.21 ns) and the CORDIC (+0.22 ns), and the difference to the
second column is as much the placer's spread between runs as the changes.

Reset tree
----------

On the working netlists before the rework landed, the recovery paths of the
``clk_smp`` reset came and went between runs of the same flow, from +0.35 ns
to -0.58 ns. The synchronizer stood by its pin at the east end, and the
release ran through a chain of 33 buffers, most of them placed by the timing
repair, each driving one to eight loads on its way west:

.. code-block:: text

   u_smp_reset_sync.stage[1]/Q -> _27864_ (bypass mux) -> rebuffer8181 ... rebuffer8198
     -> u_core.u_writer.loop_index[3]/RESET_B   arrival 6.40  required 6.05  slack -0.35

Holding the synchronizer in the middle of the strip alone moved the miss to
the east end (-0.58 ns at ``u_command.cfg_wdata``). The placement stage now
takes those buffers out after global placement and builds the release as a
tree by place, with ``sg13g2_buf_8`` cells within the fanout limit of 8.
The same netlist then met recovery by +0.57 ns, and the reworked one by
+1.09 ns, with 401 tree buffers for 1,272 loads.

Remaining paths
---------------

The latest paths run from the top's input registers of the partitions'
tracked magnitudes through the comparison of the four magnitudes, the
selection of the winner's vector and the CORDIC's first step into its vector
register, about 37 gates in one cycle:

.. code-block:: text

   -0.110  u_core.g_input[2].magnitude_reg[25]/Q -> ... -> u_core.g_bin[1].u_cordic.vector_i[22]/D
   -0.100  u_core.g_input[3].magnitude_reg[24]/Q -> ... -> u_core.g_bin[1].u_cordic.vector_q[24]/D

The 24-bit comparisons take about 2.2 ns and the select and the negation
about 2.5 ns. Registering the comparison's result one stage before the
select would split the path, and the loop's budget of 24 cycles has room for
a cycle (20 used).

Unchecked
---------

The clock trees, routing and extraction were not run on this placement, and
its figures are with ideal clocks and placement estimates. The partition's
views come from its routed layout with the 4.4 um straps.
