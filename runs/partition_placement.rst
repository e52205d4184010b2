Partition placement
===================

The partition at ``LANES`` = 1 (30,182 cells without buffers and ties) was
taken from synthesis to detailed placement with ``make place-prx_part``, on
the designed floorplan: five macro columns in two facing pairs and one single,
TopMetal1 straps every 36 um, scan flops swapped in, the read-data capture
registers beside their macro pins, and timing-driven placement at 8 threads.
The floorplan check passed, and so did its test on a wrong setting.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - After global placement
     - After detailed placement
   * - Setup WNS, slow corner
     - +0.554 ns
     - +0.513 ns
   * - Setup TNS
     - 0.000 ns
     - 0.000 ns
   * - Hold WNS, ideal clocks
     - -0.709 ns
     - -0.704 ns
   * - Cell and macro area
     - 849,283 um²
     - 849,131 um²
   * - Utilization of the 908.64 x 1455.30 um core
     - 64.2%
     - 64.2%

The stages took 9.9 s for synthesis, 1.4 s for the floorplan, 1.1 s for the
macros, 1.9 s for the grid, 2.0 s for the scan swap, 12.4 s for global and
5.2 s for detailed placement, 34 s in all, on a machine shared with other
runs. The floorplan check and its test took 8.1 s.

Setup
-----

Three changes to the flow, each on the partition as it then stood, led here.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - LANES
     - Flow
     - WNS before
     - WNS after
   * - 2
     - Setup repair after global placement
     - -0.176 ns
     - +0.194 ns
   * - 1
     - Setup repair after legalization as well
     - -0.128 ns
     - +0.269 ns
   * - 1
     - Capture registers placed beside their pins
     - +0.380 ns
     - +0.524 ns

The first placement missed on a path from ``osc_load_frame_q`` through the
frame-start select of ``prx_osc`` and the sine table into
``u_osc.sine_magnitude``, whose last gate drove 82 fF with a slew of 1.13 ns.
Repair with the synthesized logic kept closed it. Legalization then cost up to
0.4 ns on the accumulator's ``store_sum`` paths, which the second repair wins
back. Without help, timing-driven placement left the read-data capture
registers 59 um from their pins on average and up to 177 um, and put buffers
between pin and register on 35 of the 320 read-data nets. They are now placed
beside their pins and held there during global placement, which leaves them
19 um away on average and 48 um at most after legalization.

The latest paths are now:

.. code-block:: text

   0.513  u_accum.u_ctrl.merge_grant/Q -> u_accum.u_ctrl.store_sum[*]/D
   0.526  u_accum.u_close.triple[*]/Q -> u_accum.u_close.magnitude[*]/D
   0.531  u_accum.u_close.larger_hold[*]/Q -> u_accum.u_close.magnitude[*]/D
   0.536  u_tracker.i_larger_q[*]/Q -> u_tracker.trk_magnitude[*]/D
   0.539  u_accum.g_base[*].u_sram.u_macro/A_DOUT[*] -> u_accum.g_base[*].u_sram.rdata[*]/D
   0.541  u_accum.g_acc[*].u_sram.u_macro/A_DOUT[*] -> u_accum.g_acc[*].u_sram.rdata[*]/D

The ``store_sum`` path of the accumulator control runs through 28 gates: the
lane merge select, a 24-bit sum and its saturation in one cycle. The SRAM read
paths are the macro's 5.41 ns clock-to-output and a short wire, and leave
0.54 ns for the skew between a macro's clock pin and its capture registers
once the tree is built.

Hold
----

Hold is not repaired before the clock tree. The worst hold path is an SRAM
data input, whose hold time at the slow corner is 0.95 ns:

.. code-block:: text

   u_accum.g_base[1].u_sram.u_macro/A_DIN[3]   required 1.00  arrival 0.29  slack -0.70

Each macro's data, address and control pins, about 330 a macro, need delay of
this order after the tree.

Unchecked
---------

No clock tree, routing or extraction was run, so slack, utilization and
congestion will move. Sign-off's early run on this run's DEF passed its sdc,
constrained and exceptions checks in all three modes (41,861 timed endpoints,
five exceptions), with a configuration made for the trial and the port
budgets of Constraints, "Partition port budgets". The partition's own
configuration in ``signoff/`` is not yet written, so ``make early-prx_part``
fails until it is.
