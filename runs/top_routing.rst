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
under ``prx_top``, and its picture is ``doc/images/prx_top.png``.

Unchecked
---------

No sign-off run was made on the routed top, so the fast corner, the shift
and BIST modes, DRC, LVS and the drop were not judged. The routed outlines
are not the design's: their free-area utilization lies below the
specification's 60%, and the floorplan check fails them on it. No repair ran
after the detailed route.
