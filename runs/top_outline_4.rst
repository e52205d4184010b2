Top outline, fourth attempt
===========================

The three earlier attempts at the top's 60% outline changed only the
arrangement of the result buffer (run record "Top outline at 60%"). This one
narrowed the wiring that crosses the strip in the RTL, then placed and
globally routed the new netlist on an outline within the die-area goal of
7,535,000 um2: 3907.20 x 1927.80 um (7,532,300 um2). The outline would have
been frozen if the global route had no overflow after the tree and setup at
the global route came within 5% of the period (0.33 ns). It met neither, so
the frozen outline of 3907.20 x 2003.40 um stays.

Nets across the strip
---------------------

``scripts/strip_nets.py`` counts, at vertical cuts through the strip, the nets
whose routed wires cross the cut and those whose pins lie on both sides of it,
and classes each net by bus from the names of the cells it connects. On the
routed top-route-8 (commit b5a5675), with 809 tracks of Metal3 and 809 of
Metal5 across the 340 um strip:

.. list-table:: Nets routed across each cut, top-route-8
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Bus
     - 977 um (quarter)
     - 1481 um (u_part1)
     - 1954 um (centre)
     - 2427 um (u_part2)
     - 2930 um (three quarters)
     - 3373 um (u_part3)
   * - Tracking vectors
     - 591
     - 688
     - 424
     - 399
     - 317
     - 315
   * - Oscillator words
     - 260
     - 348
     - 347
     - 323
     - 379
     - 4
   * - Tracking loop (CORDIC, filter)
     - 113
     - 75
     - 68
     - 55
     - 40
     - 2
   * - Configuration bus
     - 70
     - 67
     - 100
     - 88
     - 100
     - 55
   * - Result-buffer writes and reads
     - 130
     - 154
     - 174
     - 173
     - 122
     - 76
   * - MCU link and registers
     - 3
     - 35
     - 117
     - 112
     - 121
     - 129
   * - BIST, clocks, resets, scan, bus, reports
     - 219
     - 166
     - 253
     - 207
     - 259
     - 173
   * - All
     - 1386
     - 1533
     - 1483
     - 1357
     - 1338
     - 754

The busiest cut, through ``u_part1``, used 1,401 of its 1,618 horizontal
tracks for crossing wires alone. The outline for 60% leaves the strip about
76 um lower, and the tracking vectors and the oscillator words were 67% of the
nets across that cut. All four CORDICs stood at the strip's west end (median x
of 99 to 849 um), up to 1.9 mm from the selection.

Change
------

The RTL change of commit 24fc758 (specification, "RTL freeze") registers
each partition's ``trk_valid`` over its pins and reads the held vector from
the pins in two groups of two bins, and sends the oscillator words two bins a
cycle. The loop takes 21 cycles for bins 0 and 1 and 22 for bins 2 and 3
(bench run top-rtl-2). Counted on the detailed placement of the frozen
outline, the nets with pins on both sides of the busiest cut fell from 1,724
to 1,393, the oscillator words there from 350 to 260 and the tracking vectors
from 734 to 486 (run top-frozen-f2 against top-route-8's placement).

The change was reviewed from the requirements, the specification and the
change alone. The review's finding T1 (a BIST start or end that cuts a window
left late partitions pending) was older than the change and is fixed in it
(Design review, "Review of the strip-narrowing change").

Runs at 3907.20 x 1927.80 um
----------------------------

Each run synthesized the change (35,290 cells, with the top's synthesis now
counting the 5% late derate), ran the top's stages in a folder of its own at
8 threads and stopped after the global route. The free site on each side of
every cell (``cell_padding`` 1) left 41,563 sites short in the first
legalization at this outline, so these runs had none.

.. list-table::
   :header-rows: 1
   :widths: 14 36 12 14 12 12

   * - Run
     - Floorplan
     - Setup after the tree (ns)
     - Overflow, first pass (tracks)
     - Setup at global route (ns)
     - Die over 100%
   * - top-a4-1
     - Result buffer in a row; fences for the ports, the pair registers and the loop
     - -0.949
     - 40,139
     - -2.006
     - 19%
   * - top-a4-2
     - Result buffer in a row; the loop fenced in the macros' central gap
     - -0.952
     - 43,035
     - -1.582
     - 20%
   * - top-a4-3
     - Result buffer in stacks at the strip's ends; the loop fenced in the middle
     - -0.299
     - 238
     - -1.324
     - 13%

With the row, the tightest spot lay at the south pin edge of the west inner
result macro (1425.6, 1756.8 um), at 769% of what the router can fill. With
the stacks the overflow fell to 238 tracks, the tightest spot moved beside the
east stack (3312.0, 1756.8 um, 173%), and the setup misses were the BIST
compare of result macro 0 at the west stack, a pair register and the CORDIC
of bin 2. The stacks also put the east SRAMs' clock pins 0.528 ns after the
mean of the registers around them, over the flow's limit of 0.5 ns, so
top-a4-3 ran its clock check with the limit raised to 0.6 ns for this
diagnosis only.

Decision
--------

No run met the freeze conditions, so the outline of RTL freeze stays
(3907.20 x 2003.40 um, 7,827,680 um2). The die-area goal of 7,535,000 um2 and
the utilization of 60% stay open in ``signoff/pending`` with this record as
their cause: at the goal's outline, the strip left for the wiring between the
partitions, the loop and the result buffer is about 264 um high, and even
with a quarter of that wiring gone the global route overflows or, with the
result buffer in stacks, misses setup by 1.3 ns. The RTL change stays, since
it also serves the frozen outline.

Not done
--------

* No detailed route was run at the goal's outline, since no run came near the
  conditions for one.
* The loop fence was dropped from the flow: on the frozen outline it took
  setup after placement from -0.724 to -1.374 ns and the nets across the
  busiest cut from 1,393 to 1,968 (runs top-frozen-f2 and top-frozen-f1).
* The count of nets routed across each cut is for top-route-8 only; for the
  change it is the count of nets with pins on both sides, on the placement.
