Design faults at the ports, release 2.1
=======================================

Tests at the ports of ``prx_top`` found five faults that a simulation shows,
a sixth read from the RTL, and a utilization band wider at the partition than
at the top. Each of the five has a testbench run that failed on release 2.0's
RTL and passes on the mended one. The mended RTL was laid out again on
release 2.0's outlines, in one pass.

Faults and mends
----------------

A storm of one-sample partial bursts closed windows every 128 cycles, while
the sweeper needs about 128 cycles for 64 dumps because the write of each
access owns the slot three cycles after its read. A close then came before the
dumps of the window before had ended, and the report's dump count stayed out
of step with the windows until a reset. A close now waits until the lane's
previous dumps have read and their report has been sent, and a close that
comes while one waits joins it.

Lanes that paused inside a burst held the closed window's frame, and a
baseline packet then held every command behind it, because a lane listed the
electrode of its open burst as busy for as long as the burst stayed open, so
the sweeper never dumped it. A lane now lists its burst only while a sample of
it arrives and from its end until its read-modify-write has read.

A ``WINDOW`` write that landed between skewed partitions' closes set the new
length one window apart in different partitions, for good. The top now tags
each write with the window two after the latest window event, and every
partition takes the code at the first close of that window.

One wrong index in the middle of a burst ended three bursts, so one lane's
windows closed 16 cycles earlier per error. The lane now holds a sample of
another index until the next sample decides it, and one wrong sample costs one
burst in every position (specification, "Lanes and bursts").

A frame whose last words were still in the transmit FIFO or its output
register when ``sys_rst_n`` cut it was not counted in ``LINK_DROP`` [15:8]. The
transmit side now keeps a frame-pending level until the MCU takes the
trailer, and the frame reader counts the cut from it.

Read from the RTL: a crossing FIFO's memory could be written, at a partly
cleared write pointer, while its own side's reset spread, because the logic
that feeds it is cleared one synchronizer stage before the pointers. The
memory write now needs a flop that the feeder's own reset clears directly.
Each reset's path to the FIFO memories is listed as a crossing in the top's
sign-off configuration with its reason. No simulation without delays can show
this fault, so it has no testbench run.

The partition's utilization band of 61.5% to 66.0% is now 60.5% to 63.5%,
the top's tolerance around the 62% target, and the partition's routed layout
misses it (``signoff/pending``, row ``prx_part-utilization``). The own checks
print such a listed miss as pending, and fail on a row that nothing misses:
given a row ``prx_top-utilization`` on release-10's layout, ``make
own-utilization`` stopped with ``fail: prx_top free-area utilization 60.02%
... but signoff/pending still lists prx_top-utilization``.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - Run
     - Bench
     - First failing line on release 2.0's RTL
     - Mended RTL
   * - ``storm``
     - partition
     - ``prx_report.sv:113: ... dump of the next window arrived while the report is sent``
     - pass (bench-part-2)
   * - ``wrong_index``
     - partition
     - ``report after the end of window 2 holds markers 0000000002000000, that window's are
       4000000002000000``
     - pass (bench-part-2)
   * - ``pause``
     - top
     - ``ID read behind two baseline packets in the pause answered 3035 cycles after the last
       sample, bound 648``
     - pass (bench2-1): read answered after 382 cycles, frame of the closed window done
       379 cycles after its last sample (bound 825)
   * - ``window_skew``
     - top
     - ``frame 4 mixes windows: sweeps 10 to 13, sweeps 10 to 13, sweeps 8 to 11 and sweeps 8 to
       11 from partitions 0 to 3``
     - pass (bench-top-2)
   * - ``frame_cut``
     - top
     - ``sys_rst_n after 122 of 130 frame words taken: LINK_DROP [15:8] went from 3 to 3``
     - pass (bench-top-2)

The top bench had reached the sign-off command's limit of 12 runs, so a run
can now name several tests: ``bist_end``, ``bist_end_loop`` and
``bist_end_gap`` share one run, and so do ``window_skew`` and ``frame_cut``.
Replaying cases back to back first checked only 10 of 14 and then 13 of 21
frames, because each case inherited the BIST and link state of the one
before. Each case now starts from its own state and checks its own frames (7,
14 and 21).

On the merged RTL the first bench runs (bench-part-2, bench-top-2) still
failed twice, both in the benches. The partition bench's own WINDOW stimulus
and reference followed the untagged rule (``+test=window``: "trk_valid with no
window closed by both lanes"), and ``pause`` ended its second trial before the
third frame that it waits for. Its framing reference also still ended a burst
at every index change; it now follows the specification's rule list, and the
``part_bursts`` case carries a wrong index at each of positions 1 to 8.

Layout runs
-----------

The machine had been replaced. Run rebuild-8 (``make route-prx_top
gds-prx_top`` on release 2.0's commit with an empty build folder) rebuilt
release-7's top DEF byte for byte (md5 1b00e034).

Run fix-1 laid out the merged RTL at commit 89e07f8. Sign-off missed the
partition's setup, and the top's ECO stopped::

   fail setup/func/slow_1p08V_125C: -0.17548 ns (at least 0),
     u_accum.u_ctrl.merge_grant[4]$_DFF_P_/Q to u_accum.u_ctrl.store_sum[124]$_DFF_P_/D;
     2 of 10553 endpoints miss, by 0.2621 ns in all
   Error: eco.tcl, 321 eco: 0 router violations, 1 antenna violations, 0 rule markers

The merge adder of value 4 runs 30 cells deep, and synthesis had met it by
0.02 ns in its estimate, which leaves out the sign-off's 5% late derate (about
0.3 ns of a 6.5 ns path). A setup repair in the partition's ECO was tried on
the same layout and took the extracted slack from -0.287 to -0.265 ns before
the patch and to -0.351 ns after it, so it was dropped. Synthesis now counts
the derate in the partition as it does in the top. The antenna was a Metal4
wire of the top's last ECO edit, at a cumulative ratio of 240.93 against 200;
the ECO now puts a diode on a net that its own reroute breaks and routes once
more, which on the same layout found two and left none.

Run fix-2 took commit 57f2f53 with both changes (committed as 93b604f and
ac4d9a4) from an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - release-7
     - fix-1
     - fix-2
   * - Partition cells after synthesis
     - 29,968
     - 30,051
     - 30,184
   * - Partition setup, sign-off (ns)
     - +0.013
     - -0.175
     - +0.189
   * - Partition hold, sign-off (ns)
     - +0.028
     - not run
     - +0.016
   * - Partition routed utilization (floorplan check)
     - 65.93% (own check)
     - 66.07%
     - 66.15%
   * - Top overflow after the tree and at the end
     - 0, 0
     - 0, 0
     - 0, 0
   * - Top setup at the global route (ns)
     - -0.111
     - not read
     - -0.115
   * - Top ECO rounds (ns)
     - -0.612, -0.337, -0.074, +0.005
     - stopped
     - -0.299, -0.030, +0.020, +0.046
   * - Top setup and hold, sign-off (ns)
     - +0.006, +0.028
     - not run
     - +0.056, +0.045
   * - Top free-area utilization, routed
     - 60.01%
     - not read
     - 59.72%

The partition's figures at fix-2 are sign-off's slack and electrical groups
(63 of 63 and 28 of 28 items); the top's its slack and electrical groups (72
of 72 and 28 of 28).

The first release run, release-8 (``make -j2 signoff`` in a clean clone of
50c4abb), rebuilt fix-2's partition byte for byte (md5 1448a6d2) and was
stopped in the top's sign-off. The partition passed 27 checks and failed its
die-area goal::

   fail die_area_um2: 1.3169e+06 (at most 1.315e+06)

The partition's floorplan derived its core from the netlist's area at 62%,
so the mended netlist, with the derate's larger adders, took a core 1.92 um
wider (900.00 x 1440.18 um), and the top's outline, whose width the partition
row sets, grew to 3834.24 um (7,681,516 um²). Neither outline was the one
frozen at RTL freeze and handed off. The floorplan stage now takes the core
frozen in the partition's settings (898.08 x 1440.18 um) and reports the
derived one beside it::

   floorplan: derived core 900.00 x 1440.18 um (62.1% in the frozen core), frozen core 898.08 x 1440.18 um taken
   floorplan: core 898.08 x 1440.18 um, die 907.68 x 1447.74 um

Given a frozen core off the site grid (898.00 um wide), the stage stops, as it
must::

   Error: floorplan.tcl, 81 floorplan: frozen core side 898.00 um is not a whole number of sites (1870.833)

Run fix-3 (commit fcb3bb8, empty build folder) laid both levels out on their
frozen outlines: the partition 907.68 x 1447.74 um and the top 3826.56 x
2003.40 um again. Sign-off's slack and electrical groups pass at both levels:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - fix-2
     - fix-3
   * - Partition setup, hold, sign-off (ns)
     - +0.189, +0.016
     - +0.032, +0.034
   * - Partition utilization, placed and routed (floorplan check)
     - 64.1%, 66.15%
     - 64.2%, 66.13%
   * - Top setup at the global route (ns)
     - -0.115
     - +0.009
   * - Top ECO rounds (ns)
     - -0.299, -0.030, +0.020, +0.046
     - -0.639, -0.142, +0.046, +0.050
   * - Top setup, hold, sign-off (ns)
     - +0.056, +0.045
     - +0.049, +0.049

fix-3's DEFs (md5 0eec639c for the partition, 42ce6f85 for the top) are the
layouts that the release run builds.

The pin placer chose new places for 381 of the top's 559 signal pins on the
mended netlist (fix-3 against release-7's DEF), so release 2.1's pins are
not release 2.0's. Run fix-4 tried to keep them: the top's pins were placed
from a list written from release-7's DEF, in place of the pin placer, with
everything else as in fix-3. The global route met the conditions (no
overflow, setup -0.044 ns, +0.045 ns after its repairs), but the detailed
route left setup at -0.827 ns, and three ECO rounds took it only to -0.605,
-0.330 and -0.225 ns (-0.242 ns at the finish stage)::

   Startpoint: u_tx_fifo.wr_gray[1]$_DFF_PP0_
   Endpoint: u_core.u_writer.overrun_count[15]$_DFFE_PP0P_
     rebuffer6372/X (sg13g2_buf_16)   0.523 pF   4.820
     rebuffer6373/X (sg13g2_buf_16)   0.226 pF   5.924
     rebuffer8077/X (sg13g2_buf_16)   0.476 pF   7.811
     remap18004/X (sg13g2_and2_2)     0.047 pF   8.980
                                    -0.242   slack (VIOLATED)

The path runs from the transmit FIFO by the east pins (x = 3412 um) to logic
placed at x = 689 um and back to the writer's counter at x = 2497 um, with
two wires of about 1.1 ns each. It is release 2.0's weakest path (the third
ECO round was added for it), and with the pins held the placement put its
middle at the far end of the strip. The pin list was dropped, and release
2.1 keeps the pin placer's pins of fix-3, which the LEF and DEF define.

The release run, release-10 (commit 7af9624), rebuilt fix-3's layouts byte for
byte and signed them off: the partition SIGNOFF PASS, the top SIGNOFF OPEN on
the die-area goal and the legal item, as in release 2.0 (run record "Release
run"). Of the own checks, the flat timing missed hold in scan shift at the
fast corner at 27 ``mcu_tx_data`` outputs by up to 0.022 ns, which release
2.0's layout had passed; it stands in ``signoff/pending`` and was not
repaired in this pass.
