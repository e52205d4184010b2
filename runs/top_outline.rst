Top outline at 60%
==================

The top did not route at the outline that the floorplan derives for 60% of
its free area (3907.20 x 1912.68 um), so these runs looked for the cause and
for a floorplan that routes there. Every run took the synthesized top of
commit 14e46eb (pair selection, 33,756 cells) and the routed partition's
abstract, ran the top's stages in a folder of its own at 8 threads and
judged the global route, first on the detailed placement and then after the
clock tree. Overflow is the global router's total of tracks.

Cause
-----

A count of the nets whose pins lie on both sides of a vertical cut through
the strip, on the placement of commit 0cec450, gave 1,140 to 1,720 nets
across the middle three quarters of the die. The strip north of the
partitions is 386 um high, and the result buffer along its north edge
leaves 253 um of Metal1 to Metal4 under it, with Metal3 and Metal5 as the
only horizontal signal layers. Three placements made it worse:

* Logic of the core, 581 repair buffers and 156 slew buffers stood in the
  four rows under the partitions, and about 700 nets ran up the channels to
  reach them.
* Oscillator repeater 0 stood in the side margin west of ``u_part0``, and
  its words ran down the margin (up to 1,186 tracks of overflow in one
  250 x 50 um square).
* The CORDIC and loop filter of two bins stood at the west end of the strip,
  1,500 um from the selection.

Changes kept
------------

* The top's input registers serve the partitions in pairs (commit 14e46eb),
  which takes 630 flops and half the vectors out of the middle of the strip.
* The rows under the partitions are fenced for the buffers of the south pins
  alone, and the side margins beside the partitions are blocked.
* Each oscillator repeater is fenced over its partition's ``osc_`` pins.
* The global route keeps only a 0.15 adjustment on Metal2 (0.3 on Metal2,
  0.1 on Metal3, Metal4 and TopMetal1 and 0.05 on Metal5 before).

Result buffer in stacks
-----------------------

With the result buffer in one row, the global route on the placement still
overflowed by 49,068 tracks (repeater fences and the old adjustments), and by
51,335 with the south fence as well. Two stacks of two macros at the strip's
ends leave the middle of the strip its full height on every layer:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stacks (gap, lower macro, east space)
     - On placement
     - After the tree
     - Setup after the tree (ns)
   * - 30.24 um, pins south, 0 um
     - 9,066
     -
     -
   * - 45.36 um, pins south, 0 um
     - 6,189
     -
     -
   * - 45.36 um, mirrored, 0 um
     - 5,988
     -
     -
   * - 45.36 um, mirrored, 150 um
     - 4,118
     - 9,160
     - -0.096
   * - 45.36 um, mirrored, 250 um
     - 4,353
     -
     -
   * - 45.36 um, mirrored, 500 um
     - 16,870
     -
     -
   * - 45.36 um, mirrored, 774 um
     - 49,676
     -
     -
   * - 52.92 um, mirrored, 150 um
     - 5,982
     -
     -
   * - 45.36 um, mirrored, 150 um, Metal2 adjustment 0.2 alone
     - 376
     - 2,117
     - -0.309
   * - the same on a die 7.56 um taller
     -
     - 2,738
     - -0.339
   * - 30.24 um, pins south, 150 um, die 7.56 um taller
     -
     - 5,246
     - -0.829

The overflow that is left lies beside the east stack (x = 3,000 to 3,500 um),
in gcells that a macro edge cuts and that keep two to five vertical tracks,
where the wires from the gap between the two macros turn down to the strip:

.. code-block:: text

   comment: capacity:2 usage:4 congestion:2   (Vertical, 307 such edges)
   comment: capacity:2 usage:3 congestion:1   (Vertical, 311 such edges)

A detailed route of the best stack placement on a global route that was
allowed to end with overflow was stopped in its fourth pass, with 12,393
violations and setup at -1.39 ns on the global routes.

Outline used for now
--------------------

The row of macros on an outline 90.72 um taller (3907.20 x 2003.40 um)
routed globally with 6 tracks of overflow after the tree, against 366 on an
outline 60.48 um taller. The first full pass therefore runs on the taller
outline, at 50.7% of the free area as placed (50.3% expected by the
floorplan), and the utilization target of 60%
stays open. Setup on its global routes read -1.56 ns, on the CORDIC of bin
1, with slews up to 5.7 ns on nets that no repair after the global route
mends.

Not done: the stacks were not tried with a wider side room beside them, nor
with the gcells aligned to the macro edges, and no run compared seeds, so
differences under about 30% between single runs are within their spread.
