Top datapath core area
======================

The trial synthesis of ``prx_top`` gave 66,205 cells without buffers and ties,
over the size bar of 60,000, and most of it stood in ``prx_core``: sixteen
magnitude units in the selection, four CORDICs of six pipeline stages each,
and enable multiplexers in front of every wide register bank. The core was
reworked without a change of function, bit-exact result or latency:

* The partitions now send each bin's tracked magnitude on ``trk_magnitude``,
  one cycle later, and the top only compares them. The window event moved to
  edge *n* + 7, and the selection stays at *n* + 8.
* Each bin's CORDIC is one stage of two iterations used six times, with a step
  counter of its own. The vector needs 26 bits rather than 27, and I needs no
  sign bit (see the comment in ``prx_cordic``).
* Fifty-four clock gates (``prx_clock_gate``) replace the enables of the top
  input registers, the selection record, the CORDIC vectors, the loop filter
  records and integrators, the NCO bank's written words and frequency words,
  the repeater words, the event stamp and the frame reader's output queue.
* The loop filter holds its terms in 23 bits (24 with two lanes) and forms each
  with one shifter. The result writer adds the acknowledge offsets in five bits
  and shares the carry into the upper stamp bits. The frame reader carries a
  short descriptor of the words that do not come from the buffer. A register
  that duplicated the valid flag of the previous window was removed.

The same synthesis script on the reworked RTL (``LANES`` = 1):

.. code-block:: text

   level prx_top
   cells 32781
   buffers 1184
   ties 2
   macros 4
   cells_without_buffers_and_ties 31595

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit of ``prx_core``
     - Before
     - After
   * - Four CORDICs
     - 14,400
     - 7,621
   * - Selection of the strongest partition
     - 11,700
     - 3,332
   * - Four loop filters
     - 5,000
     - 3,785
   * - NCO bank
     - 3,500
     - 3,405
   * - Result writer
     - 2,300
     - 2,081
   * - Four repeaters
     - 3,400
     - 1,080
   * - Frame reader
     -
     - 819
   * - Input registers, stamp and loop strobes
     -
     - 1,563
   * - Result buffer wrappers and their BIST engine
     -
     - 839
   * - ``prx_core`` in all
     -
     - 24,525
   * - ``prx_top`` in all, flat
     - 66,205
     - 31,595

The figures before are from syntheses of each unit alone, and those after from
a synthesis of the whole top with the core's modules kept apart, without
buffers and ties. The flat count of the top is the one that counts.

The core is about 4,500 cells over the planned 20,000. Of what is left, 4,862
cells are registers, 1,044 of them the four repeater copies and 1,264 the top
input registers of the tracked vectors. The next savings would need a change
of the contract between the levels, such as selecting the winning vector
straight from the partitions' ``trk_`` outputs instead of from input
registers.

The longest path is still the CORDIC's two iterations, from the step counter
through both adders to the vector register, 33 gates:

.. code-block:: text

   Path from u_core.g_bin[1].u_cordic.step[2]$_DFF_P_/Q to
     u_core.g_bin[1].u_cordic.vector_q[21]$_DFF_P_/D: starts at 0.048, arrives at 6.099,
     is needed at 6.130, slack 0.031

Before repair, with wires by fan-out alone, the same paths show -0.86 ns. Two
iterations a cycle are the least that the 20-cycle loop allows, so the path can
only be closed in the layout. The layout was not rerun on this netlist.

The iterative CORDIC was compared with the pipelined one and with the
specification's algorithm over 2,000,000 random vectors and the corner values
of I and Q, with no difference, and a 25-bit variant was seen to fail. A smoke
test of the core measured the loop latency at 20 cycles on every applied
update, with one and with two lanes.
