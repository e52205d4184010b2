Integration notes
=================

Landfall-PRX reaches chip integration as one hard block, ``prx_top``. It holds
the four partitions (``prx_part``, instances ``u_part0`` to ``u_part3``) with
their 20 SRAM macros, and the top's own logic with its four result-buffer
macros. The chip's supply grid lands on twelve TopMetal2 taps on the block's
north and south edges. The block's signals use Metal1 to TopMetal1, and its
supply straps cover the whole die on TopMetal2, so you route no chip signal
across it. The pins stand on three edges as the data flow asks: the AFE lanes
and the incoming finger-touch bus on the south edge, the outgoing bus and
``clk_smp`` on the north edge, and the MCU link, the test ports, the other
clocks and the resets on the east edge.

Hand-off views
--------------

Each level is delivered with the views below. The paths are under the build
folder (``build/`` unless you set ``BUILD_ROOT``), and none of them is kept in
the repository.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - View
     - ``prx_part``
     - ``prx_top``
   * - Layout (GDS)
     - ``prx_part/11_final.gds``
     - Not built yet
   * - Abstract (LEF)
     - ``prx_part/abstract/prx_part.lef``
     - Not built yet
   * - Timing views (Liberty) at the slow, typical and fast corners
     - ``prx_part/abstract/prx_part_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Not built yet
   * - Netlist
     - ``prx_part/11_final.v``
     - Not built yet
   * - Routed DEF
     - ``prx_part/11_final.def``
     - Not built yet
   * - Parasitics (SPEF) at the slow, typical and fast corners
     - ``prx_part/spef/slow.spef``, ``typ.spef``, ``fast.spef``
     - Not built yet
   * - Constraints (SDC) for ``func``, ``shift`` and ``bist``
     - ``constraints/prx_part.sdc``
     - ``constraints/prx_top.sdc``

The partition's back-end stages (scan stitching, clock tree, global and
detailed routing, and the finish stage) write its routed database, DEF,
netlist and parasitics. ``make gds-prx_part`` merges the routed DEF with the
kit's cell and SRAM layouts into the GDS. ``make abstract-prx_part`` writes the
LEF and the three timing views, each corner in a run of its own so that no
view takes another corner's delays. It reads the routed partition with its
extracted parasitics when ``prx_part/11_final.odb`` exists. Otherwise it
writes the views from the placed partition with parasitics estimated from
placement, which serve the top's floorplan but must never be used for
sign-off (Top-level floorplan, "Partition abstract"). The top's own stages
stop at detailed placement (``prx_top/6_dplace.def``), and the top's GDS, with
the partitions' GDS merged into it, its abstract and its timing views do not
exist yet. No make target yet collects the views of both levels into one
hand-off folder.

The constraints of each level are one SDC file that holds all three modes, and
you select the mode with the environment variable ``PRX_MODE`` (Constraints,
"Modes and clocks"). The file reads its port budgets through the SDC
procedures of the sign-off command, so that command must be installed where
you read it. A sign-off run keeps the constraints as read for each mode and
corner in its own output folder under ``build/signoff/``.

The hand-off also includes the tap list and the grid description below, the
static drop and current density reports at 1.25 times peak power, and the
memory BIST simulation of the final netlist. None of these reports exists yet
(see `Open items`_).

Supply taps
-----------

Each tap is a TopMetal2 pin of 20 um by 11.5 um on the die edge. At 20, 50 and
80% of the die width, on the north and on the south edge, the VDD tap is
centred 20 um west of that point and the VSS tap 20 um east of it. The
coordinates below are those of the die of 3907.20 um by 2003.40 um, which is
frozen with the RTL (specification, "RTL freeze"; Top-level floorplan,
"Supply taps").

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 24 24 22

   * - Net
     - Edge
     - Site
     - x (um)
     - y (um)
     - Centre (um)
   * - VDD
     - south
     - 20%
     - 751.44 to 771.44
     - 0.00 to 11.50
     - 761.44, 5.75
   * - VSS
     - south
     - 20%
     - 791.44 to 811.44
     - 0.00 to 11.50
     - 801.44, 5.75
   * - VDD
     - south
     - 50%
     - 1923.60 to 1943.60
     - 0.00 to 11.50
     - 1933.60, 5.75
   * - VSS
     - south
     - 50%
     - 1963.60 to 1983.60
     - 0.00 to 11.50
     - 1973.60, 5.75
   * - VDD
     - south
     - 80%
     - 3095.76 to 3115.76
     - 0.00 to 11.50
     - 3105.76, 5.75
   * - VSS
     - south
     - 80%
     - 3135.76 to 3155.76
     - 0.00 to 11.50
     - 3145.76, 5.75
   * - VDD
     - north
     - 20%
     - 751.44 to 771.44
     - 1991.90 to 2003.40
     - 761.44, 1997.65
   * - VSS
     - north
     - 20%
     - 791.44 to 811.44
     - 1991.90 to 2003.40
     - 801.44, 1997.65
   * - VDD
     - north
     - 50%
     - 1923.60 to 1943.60
     - 1991.90 to 2003.40
     - 1933.60, 1997.65
   * - VSS
     - north
     - 50%
     - 1963.60 to 1983.60
     - 1991.90 to 2003.40
     - 1973.60, 1997.65
   * - VDD
     - north
     - 80%
     - 3095.76 to 3115.76
     - 1991.90 to 2003.40
     - 3105.76, 1997.65
   * - VSS
     - north
     - 80%
     - 3135.76 to 3155.76
     - 1991.90 to 2003.40
     - 3145.76, 1997.65

The twelve taps are the block's only supply pins, and the drop and current
density of the block are analysed with them as the only sources. The order of
the taps along each edge, VDD to the west, follows the chip's grid.

Supply grid
-----------

The block's grid joins the taps to every cell and macro. Its parts, from the
top metal down:

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - Part
     - Layer
     - Width
     - Place
   * - Edge trunks
     - TopMetal2
     - 11.5 um
     - In the 30.24 um bands along the north and south edges: VSS outside against the die
       edge, 5 um of space, VDD inside. The VSS trunk is broken by 5 um gaps at each VDD
       tap, whose stub passes through to the VDD trunk, and a TopMetal1 bridge under the
       stub joins the two pieces
   * - Straps over the die
     - TopMetal2
     - 24 um
     - East to west over the whole die, a VDD and a VSS strap about every 60 um (59.54 um on
       the trial layout), joined to the partitions' straps through TopVia2
   * - Ring sides
     - TopMetal1
     -
     - Close the ring of the trunks on the east and west
   * - Strip straps
     - TopMetal1
     - 6 um pairs, 2 um apart
     - North to south over the top strip, 16 pairs per partition pitch
   * - Channel straps
     - TopMetal1
     - 14 um pairs, 2.4 um apart
     - Centred in each channel and each side margin, 4 um clear of the partitions
   * - Partition straps
     - TopMetal1
     - 4.4 um
     - The partition's supply pins, over its full height: VDD every 36 um, VSS 6.65 um east
       of it. Stubs join them to the south trunks
   * - Result-buffer grid
     - Metal5
     - 1.6 um
     - Every 20 um over each result-buffer macro, to its Metal4 supply pins
   * - Rails
     - Metal1
     - 0.44 um
     - Along every row, joined to the TopMetal1 straps by stacked vias

The chip's grid must keep 5 um from any TopMetal2 line of the block that is
wider than 5 um where the two run side by side for over 50 um (the kit's rule
TM2.bR). The grid's sizing and its limits are given in the specification,
"Sizes and margins".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Port
     - Edge
     - Requirement
   * - ``clk_smp``
     - north, centre
     - 153.6 MHz (6.5104 ns), the AFE's sample clock. Every partition register and the top's
       datapath run on it
   * - ``clk_sys``
     - east
     - 96 MHz (10.4167 ns), the MCU fabric clock, asynchronous to ``clk_smp``
   * - ``tck``
     - east
     - 25 MHz (40 ns), the TAP clock and, in test mode, the clock of every tree
   * - ``smp_rst_n``
     - east
     - Active low, asserted asynchronously. At least 4 ``clk_sys`` cycles (41.7 ns) long
   * - ``sys_rst_n``
     - east
     - Active low, asserted asynchronously. At least 4 ``clk_sys`` cycles (41.7 ns) long
   * - ``tap_trst_n``
     - east
     - Active low, asserted asynchronously. At least 1 ``tck`` cycle long

These minimum lengths are those of the interface document, which also gives
what each reset does alone (Interface, "Resets"). The chip may assert and
release each reset on its own, at any time. Each is released inside the block
through a two-stage synchronizer of its own domain, and every partition
synchronizes the ``clk_smp`` reset again, so the lanes take no sample before
the second edge after the partition's reset pin is sampled high
(Specification, "Lanes and bursts"). No port accepts a transfer while the logic behind it is in
reset.

Test modes and scan
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 26 36

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk_smp``, ``clk_sys``, ``tck`` for the TAP
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - ``tck`` on every tree
     - Scan shift at 25 MHz
   * - Capture
     - 1
     - 0
     - ``tck`` on every tree
     - One capture cycle between shifts, timed with the shift mode
   * - ``bist``
     - 0
     - 0
     - ``clk_smp`` at speed
     - Memory BIST on all 24 macros

``test_mode`` is static during a test. While it is high, the clock muxes at
the roots of the ``clk_smp`` and ``clk_sys`` trees select ``tck``, the reset
synchronizers are bypassed so that the reset pins drive the flops directly,
and the tester moves every input on ``tck``.

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 2\ *p* and 2\ *p* + 1 pass through partition *p* and are completed by
the top's own flops. Every flop is a scan flop except the synchronizers' first
stages and the TAP (Specification, "Scan"). The chains are stitched by
location after placement, so their lengths are known only from a stitched
layout of the top, which does not exist yet.

Memory BIST
-----------

BIST runs March C+ on all 24 macros. You start it from the TAP or from the MCU
link, and read the result from either.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Path
     - Start
     - Status
   * - TAP
     - Instruction ``BIST_CTRL`` (0x8), Update-DR with a 1
     - Instruction ``BIST_STATUS`` (0x9): busy, done, passed and the 24 fail bits
   * - MCU link
     - BIST packet (opcode 0x4)
     - Registers ``STATUS`` (0x030) and ``BIST_FAIL`` (0x034), read by packet

A run starts at once, whatever the MCU link is doing, and a start from the TAP
works while ``clk_sys`` is held in reset. While it runs, the lanes' samples are
dropped and counted, and a frame being sent is completed with filler words.
March C+ leaves zeros in every macro, so the baselines read as zero until you
load them again. The interface document gives the fields and the order of
requests (Interface, "Test access port" and "Requests that meet"), and the
specification the run itself (Specification, "Memory BIST").

Port budgets
------------

The budgets are the chip's delays outside the block, counted from the mean
clock arrival at the block's registers. Every register on a port path must
lie within 2% of the period or 300 ps of that mean, and the insertion delay of
the block's balanced tree then does not reduce the budgets. The chip drives every input as a
``sg13g2_buf_4`` and loads every output with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 12 12 16

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
   * - AFE lanes
     - ``afe_valid``, ``afe_electrode``, ``afe_sample``
     - south
     - ``clk_smp``
     - 2.9 ns in
   * - Finger-touch bus in
     - ``ftb_in[192:0]``
     - south
     - ``clk_smp``
     - 3.3 ns in
   * - Finger-touch bus out
     - ``ftb_out[192:0]``
     - north
     - ``clk_smp``
     - 3.5 ns out
   * - MCU link
     - ``mcu_rx_*``, ``mcu_tx_*``
     - east
     - ``clk_sys``
     - 4.2 ns in and out
   * - Test ports
     - ``tap_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - east
     - ``tck``
     - 12 ns in and out

In scan shift every port takes 12 ns on ``tck``. The AFE pins of lane *k*
stand under partition *k* / ``LANES``, and the ``ftb_in`` pins in the channels
between the partitions. ``ftb_out`` follows ``ftb_in`` by exactly two
``clk_smp`` cycles. The specification derives what each budget leaves inside
the block (Specification, "Sizes and margins").

Open items
----------

The block is not signed off. The table gives what has not been run or does
not yet meet its target, with the figure and the run where one exists. The
sign-off misses stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Partition sign-off
     - The whole run partition-full-2, with the hold ECO, gives SIGNOFF PASS and is recorded
       in ``runs/signoff.csv``. The partition's fast-corner view reads hold into the SRAMs
       about 0.02 ns better than sign-off, since the finish stage's extraction keeps the
       platform's cut resistance.
   * - Top back end and sign-off
     - The top is routed to GDS at full size on the frozen outline of 3907.20 x 2003.40 um
       (run top-route-8), with no router violation, antenna or rule marker. Its whole
       sign-off run (top-full-3) misses setup by 0.334 ns on 72 endpoints, the slew limit
       on 18 pins and the load limit on one, and the partition clock pin's minimum period
       by 0.052 ns (run record "Top second full pass").
   * - Outline
     - Frozen at RTL freeze. It misses the top's utilization target: 52.0% of the free area
       as placed, since the outline derived for 60% did not route in three attempts
       (specification, "RTL freeze").
   * - Static drop and current density at the top
     - Sign-off's drop check passes (0.61% at most, run top-full-3). With both levels added at
       1.25 times peak power the top drops 13.23 mV against its share of 13.50 mV, and no
       supply wire or via carries over 45.7% of its limit (own checks on top-route-8).
   * - Electrode rate
     - 2.4 MS/s per electrode with one lane, which meets the goal
       (``bench_electrode_ksps`` of at least 2,400).
   * - Cell counts
     - 29,249 a partition and 31,595 in the top's own logic, against the planned 26,000 and
       20,000.
   * - Taps
     - Frozen with the outline of 3907.20 x 2003.40 um at RTL freeze.
