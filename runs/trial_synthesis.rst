Trial synthesis and the lane count
==================================

The first synthesis of each level ran on the RTL as first integrated, at the
slow corner with the technology LEF for wire estimates, registers kept as
written. Cells are counted without buffers and ties.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - ``LANES``
     - Cells
     - Buffers
     - Registers
     - Macros
   * - trial-synth-1
     - ``prx_part``
     - 2
     - 36,122
     - 1,270
     - 5,781
     - 5
   * - trial-synth-1
     - ``prx_part``
     - 1
     - 27,684
     - 792
     -
     - 5
   * - trial-synth-2
     - ``prx_top`` (partitions as black boxes)
     - 2
     - 66,205
     - 2,133
     - 9,480
     - 4

With two lanes the partition is 39% over the planned 26,000 cells, and with
one lane it is 6.5% over. ``LANES`` is therefore set to 1, the value within its
range that comes nearest the plan. The partition is still about 1,700 cells
over, which is left as it is: no function is cut to reach the figure. One lane
halves the electrode rate to 2.4 MS/s, which the requirements accept, but the
top's locked goal ``bench_electrode_ksps`` asks for the two-lane rate of 4,800,
so that goal stays open with its figure.

Of the two-lane partition, the two lanes with their mixers take about 13,100
cells, the oscillators 4,100, the tracked sums 4,500 and the accumulator, close
pipeline and BIST 13,000 (estimates from the synthesis of each unit alone).

The top's own logic came out at 66,205 cells against the planned 20,000, over
the size bar of 60,000 (1.5 times the 40,000 of the top's limits). Unit
syntheses put about 14,400 cells in the four CORDICs, 11,700 in the selection
of the strongest partition (sixteen magnitude units) and 5,500 in the control
units. The top's datapath is reworked before placement.
