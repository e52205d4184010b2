Top routing
===========

The top's back end ran for the first time on the routed partition's
abstract (4 x 907.20 x 1443.96 um), from the stitching to the GDS. Global
routing does not close at the outline that the floorplan derives for 60% of
the free area, so the routed runs used outlines set by hand with a taller
strip.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outline
     - 3905.76 x 1920.24 um
     - 3905.76 x 2010.96 um
     - 3906.24 x 2071.44 um
   * - Free-area utilization, expected placed
     - 59.8%
     - 50.5%
     - 45.8%
   * - Global route
     - overflow 56,514 tracks
     - closed, 9% of the die over 115%
     - closed, 8% over 115%
   * - Detailed route, TopMetal1 tracks at 2.28 um
     -
     - 780 violations after 33 minutes, stopped
     -
   * - Detailed route, TopMetal1 tracks at 3.28 um
     -
     - 0 violations in 13.6 minutes
     - 0 violations in 3.5 minutes
   * - Setup WNS at the slow corner, extracted
     -
     - -0.990 ns
     - -0.742 ns

Congestion at 60%
-----------------

At the derived outline the first global routes overflowed by 350,928 tracks
with the partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15
above). The congestion lay along the whole strip, horizontal, and in the
side margins, where the placer had put cells that the strip could not hold:

.. code-block:: text

   comment: capacity:20 usage:38 congestion:18
   bbox = (2455.2000, 1497.6000) - (2462.4000, 1504.8000) on Layer -

About 1,650 to 1,680 nets cross the strip between x = 1,000 and 2,500 um:
the input registers and selection of the partitions' tracked vectors, the
oscillator repeaters, the finger-touch bus and their buffers. Under the
result buffer the strip is about 250 um high on all layers, and over the
result buffer's 137 um only Metal5 runs east to west, which makes about 1,400
tracks at the 0.42 um pitch. Lighter adjustments (0.3 on Metal2, 0.1 on
Metal3, Metal4 and TopMetal1, 0.05 on Metal5) took the overflow to 56,514
tracks, and routability-driven placement on top of them to 64,360. The
placer's own estimate then put the top 5% of the strip at 1.4 times its
capacity. An outline 90 um taller was the least tried that closed the
global route.

TopMetal1 tracks
----------------

On the outline 90 um taller the detailed route fell from 31,000 violations
to 316 in four passes, then rose to 780 and was stopped. A third of the last
ones were spacing faults between signals on TopMetal1 over the result
buffer, and most of the rest shorts and spacing on Metal5 and Metal4 in the
crowded north middle of the strip:

.. code-block:: text

   Viol/Layer      Metal2 Metal3 Metal4 Metal5 TopMetal1
   Metal Spacing       29     24     45    180       162
   Short               64     32     86     93        49

The platform's TopMetal1 pitch of 2.28 um is less than its width and
spacing of 1.64 um each, so two signals on neighbouring tracks always break
the rule. The top's floorplan now lays TopMetal1 tracks every 3.28 um.

Routed runs
-----------

With the TopMetal1 tracks at 3.28 um both taller outlines routed. On the
outline 90 um taller the router ended with no violation after 13.6 minutes,
and setup read -0.378 ns on the global routes and -0.990 ns once extracted,
on the CORDIC paths of the core (``u_core.g_bin[1].u_cordic.vector_q``). Its
clock report kept every port register within 0.106 ns of the mean and every
partition pin within 0.179 ns.

On the outline 150 um taller the whole back end ran in 9 minutes at 8
threads and the router ended with no violation. The antenna check found nothing after one diode, and the router's
rule check no marker. The eight chains hold 3,307 or 3,308 flops (2,436 in
the partition), and the clock report on the extracted parasitics reads:

.. code-block:: text

   clk_smp: 6104 register clock pins, mean arrival 2.757 ns, from 2.444 to 2.901 ns, worst slew 0.142 ns
   clk_smp: 396 port registers, farthest 0.160 ns from the mean, limit 0.300 ns
   clk_smp: partition pin u_part0/clk_smp at 1.201 ns, with the 1.466 ns inside at -0.090 ns from the mean
   clk_sys: 853 port registers, farthest 0.016 ns from the mean, limit 0.300 ns
   fanout: 1971 clock nets, largest fanout 8, limit 8

The result buffer's clock pins arrive 0.140 to 0.275 ns after the mean. Setup
reads -0.175 ns on the global routes and -0.742 ns once extracted, on these
paths:

.. code-block:: text

   -0.742  u_command.field[3]/Q -> ... -> u_command.reply_data[10]/D
   -0.65   u_core.g_macro[1].u_sram.port_b_d2/Q -> u_core.g_macro[1].u_sram.bist_fail/D
   -0.43   u_core.g_bin[2].u_cordic.* -> u_core.g_bin[2].u_cordic.vector_i[17]/D

The first runs from the command decoder at the east end to the register
read multiplexer, through two weak cells on long wires with slews of 1.0 and
1.1 ns that no repair after routing has mended. Hold is met by +0.091 ns at
the slow corner after 1,347 hold buffers at the tree and 2,141 on the global
routes. ``build/prx_top/11_final.gds`` merged the partitions' GDS, 361 cells
under ``prx_top``, and its picture is ``doc/images/prx_top_release12.png``.

Scan shift
----------

Sign-off's timing, clock and electrical checks on that layout (``--only
slack,electrical,clocks``) found the trees apart in scan shift. They were
built as three, with ``tck`` taken off the clock muxes, and in shift, where
``tck`` clocks every register through the muxes, the ``clk_smp`` branch
stood 1.4 to 1.8 ns later than the ``clk_sys`` and TAP branches:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.7108 ns, u_tap.bist_request/Q to u_bist_ctrl.u_request_sync.stage[0]/D; 301 of 22895 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/tck 1.629 ns (at most 1.2), u_tap.tdo/CLK at 1.256, mean 2.885

The tree is now built as one from ``tck`` through the muxes, and the repairs
after it time ``func`` and ``shift`` together, each mode in a scene of its
own. At the tree the hold repair then took 1,340 buffers in place of 5,527.
On the outline 90 um taller that tree left global routing with an overflow
of 34,020 tracks, so the run went on at 150 um. There it routed with no
violation again, and sign-off read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Three trees
     - One tree from ``tck``
   * - Hold, shift, slow corner
     - -1.711 ns, 301 endpoints
     - met
   * - Hold, shift, fast corner
     - -0.751 ns, 309 endpoints
     - -0.037 ns, 15 endpoints
   * - Hold, func, fast corner
     - -0.024 ns, 2 endpoints
     - -0.004 ns, 1 endpoint
   * - Port skew, shift, slow corner
     - 1.629 ns (limit 1.2 ns)
     - 0.267 ns
   * - Setup, func, slow corner
     - -0.820 ns, 188 endpoints
     - -1.269 ns, 149 endpoints
   * - Crossings
     - 14 of 14 items passed
     - 14 of 14 items passed

The setup misses are the register read of ``u_command`` as above. Electrical
checks still find nine reset pins of ``u_core.g_input`` with slews up to
2.75 ns (limit 2.51 ns), three pins over 300 fF, among them the partition
output ``u_part0/trk_q[76]``, and twelve ``ftb_in`` ports whose buffers a
setup repair had taken out. The placement now keeps every port buffer
through the repairs (``set_opt_config -keep_port_buffers 1``), and a run with
that change routed with no violation again. Sign-off then found no port
without its buffer, and:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.85914 ns, u_core.g_macro[1].u_sram.port_b_d2/Q to u_core.g_macro[1].u_sram.bist_fail/D; 150 of 15931 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.021844 ns, u_rx_fifo.memory[3][59]/Q to u_command.data_word[3][18]/SCD; 5 of 22895 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.g_input[0].magnitude_reg[24]/RESET_B 2.589 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_part1/trk_magnitude[87] 312.5 fF (at most 300)

The setup misses now start at the BIST compare beside a result-buffer macro
and at the register read of ``u_command``, and both read about 0.7 ns worse
extracted than on the global routes. A repair on the extracted parasitics,
with the router run again on what it touches, is the next step.

Unchecked
---------

Sign-off ran only its timing, clock, electrical and crossing checks on the
routed top, so DRC, LVS, the drop and the power were not judged. The routed outlines
are not the design's: their free-area utilization lies below the
specification's 60%, and the floorplan check fails them on it. No repair ran
after the detailed route.
