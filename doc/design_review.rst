Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and reviewed again later by reading the plan
and the requirements. Each row gives the failing case that was shown, its
severity, the fix now in the specification (or the reason for none) and the
test or run that covers it. Runs are named as the testbench selects them
(``prx_top_tb +test=resets``). A covering test that fails stays listed in
``tb/pending`` with its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A reset of one clock domain alone in mid-traffic leaves the two sides of a crossing FIFO
       with different pointers, so stale words are popped out of order and payload is decoded
       as headers. The frame count mismatch lets the writer fill a half that is being read.
     - Each crossing FIFO is reset as one unit: either reset, brought into the other domain,
       holds both sides. ``mcu_rx_ready`` and the frame hand-off stay low until both sides are
       out of reset, and words in flight are dropped and counted.
     - ``prx_top_tb +test=resets``: each reset alone in mid-traffic at its minimum length, in
       each cycle of a transfer between clocks, from a random start state.
   * - R2
     - high
     - BIST started by a packet during traffic changes ``BIST_EN`` while read-modify-writes or
       the frame reader still access the macros, which the macro datasheet forbids.
     - Lane samples are dropped and counted and the frame reader stops before BIST starts. The
       SRAM wrappers hold both memory enables low from one cycle before to one cycle after every
       change of ``BIST_EN``, and an assertion in each wrapper checks it.
     - ``prx_top_tb +test=bist`` and ``prx_part_tb +test=bist``; the wrapper assertion is shown
       to fire by a planted fault in the sign-off configuration.
   * - R3
     - high
     - With port B of the result buffer on ``clk_sys``, BIST reads through port B were never
       timed, and a compare at the east end misses by 0.7 to 1.0 ns.
     - Both ports run on ``clk_smp``. Frames reach ``clk_sys`` through an asynchronous FIFO.
       Read data is captured and compared beside each macro, and only fail bits travel.
     - Sign-off timing in mode ``bist`` at the slow corner, and the BIST simulation of the final
       netlist.
   * - R4
     - high
     - The loop corrects on windows with no valid phase: a lifted pen, the first window after a
       reset or BIST, and a change of window length.
     - A valid flag per bin. An update needs both windows' tracked magnitudes above
       ``LOOP_THRESHOLD``, the same tracked electrode, and neither window after a reset, BIST, a
       window-length change or an oscillator write.
     - ``prx_top_tb +test=tracking``.
   * - R5
     - medium
     - The SRAMs are not reset, so the first window after power-up or a ``clk_smp`` reset
       accumulates onto old contents and reports arbitrary magnitudes.
     - Reset and the end of BIST set every fresh bit and the discard flag, so the first dump
       clears the SRAMs and sends no report.
     - ``prx_part_tb +test=resets`` and ``+test=bist`` (first report against the model); gate
       simulation from random start states.
   * - R6
     - high
     - The sweeper and a lane's read-modify-write interleave on one electrode, so a total is
       carried into the next window or dumped twice.
     - The sweeper clears the fresh bit with its read and skips an electrode that is in a burst
       or waiting for its read-modify-write on either lane. An assertion in the accumulator
       control checks that no two accesses to one address overlap.
     - ``prx_part_tb +test=skew`` (lanes skewed by 0 to 7 cycles, random electrode order).
   * - R7
     - medium
     - Fresh bits set at window close, before the window's last bursts reach the SRAM, give the
       last electrode of each lane a total that belongs to the next window.
     - Each lane closes at the read-modify-write stage, and its tracked sums end at the same
       burst. The report waits for both lanes.
     - ``prx_part_tb +test=skew``: every window total equals the sum of that window's bursts,
       and the tracked sums equal the dumped totals.
   * - R8
     - medium
     - The frame-start phase load lands several registers after it was read, so every
       partition's phase steps back at each frame start and the loop settles off frequency.
     - The NCO's phase register runs ``OSC_LATENCY`` cycles ahead of the partitions and is
       sent at the frame boundary. Bins 2 and 3 cross the strip one cycle after bins 0 and 1,
       so every partition loads both groups one cycle later, and bins 0 and 1 are sent with
       one more frequency word.
     - ``prx_top_tb +test=frames`` (F = 1, W = 2, bit-exact sums across frame starts) and
       ``prx_part_tb +test=osc``.
   * - R9
     - medium
     - An MCU oscillator write races the loop: the correction computed from the old word
       overwrites the new one.
     - The write loads the bin's integrator and cancels the bin's updates in flight. The next
       update needs two windows that both start after the write took effect.
     - ``prx_top_tb +test=tracking`` (oscillator write during tracking).
   * - R10
     - rejected
     - The ``ftb_out`` budget, computed from the ideal clock edge with 2.0 to 2.4 ns of
       insertion, showed up to 0.35 ns of negative slack.
     - No change. Port budgets count from the mean clock arrival at the level's registers, and
       port registers must lie within 2% of the period or 300 ps of that mean.
     - Sign-off timing (port budgets, clocks, slack) at the top level in every mode.
   * - R11
     - medium
     - Two parallel TopMetal2 trunks along an edge cannot join side-by-side VDD and VSS taps, so
       the inner net keeps as few as two of its six taps.
     - Bands of about 30 um along the north and south edges belong to the top. The outer trunk
       is broken by 5 um gaps at the other net's taps, whose stubs pass through to the inner
       trunk.
     - The top's floorplan check (each of the 12 taps on its net and joined to the grid), and
       sign-off grid and drop with the taps as the only sources.
   * - R12
     - low
     - The tracked electrode switched when a report completed, inside the next window, so the
       tracked sums were partial.
     - The tracked electrode is latched at window close from the latest completed report.
     - ``prx_part_tb +test=skew`` (tracked sums equal the dumped totals).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With no start-of-burst signal and ``valid`` never falling, a lane that starts mid-burst
       (after a reset or BIST) or loses one valid sample drops every later burst, because each
       group of eight samples spans two electrodes.
     - An index change before the eighth sample drops only the partial burst, and the sample
       with the new index is sample 1 of the next burst.
     - ``prx_part_tb +test=bursts`` (a lane starting mid-burst, a lost valid).
   * - S2
     - high
     - ``smp_rst_n`` alone in the middle of a result frame empties the FIFO, so the MCU takes
       the next header as frame data. On receive, the rest of a cut baseline load is decoded as
       headers.
     - Packet framing and the offered transmit word are kept in ``clk_sys`` logic that
       ``smp_rst_n`` does not clear. A started frame is completed with filler and marked in its
       trailer, and received words are discarded up to the packet's end.
     - ``prx_top_tb +test=resets`` (a baseline packet and a frame cut by ``smp_rst_n``).
   * - S3
     - medium
     - A dropped last burst issues no read, so its window either never closes or closes a burst
       late on that lane, and the lanes drift apart until reports mix two windows.
     - A dropped burst counts as a burst of the window, and the close goes through the
       read-modify-write stage in the slot of the dropped burst.
     - ``prx_part_tb +test=bursts`` (dropped last burst of a window).
   * - S4
     - high
     - BIST started from the TAP waits for the frame reader, which cannot finish while the MCU
       holds ``mcu_tx_ready`` low or ``sys_rst_n`` is low. If it does finish, the half left
       marked full holds March C+ zeros and is sent as a frame.
     - BIST starts at once. The frame being sent is completed with marked filler words that do
       not come from the SRAMs, and every other buffered frame is discarded and counted.
     - ``prx_top_tb +test=bist`` (TAP start with the link stalled and with ``sys_rst_n`` low).
   * - S5
     - medium
     - An oscillator write takes effect at a frame boundary, but window *n*'s vector reaches the
       filter after that boundary, so an error measured against the old word is added to the
       new integrator.
     - When a write takes effect, the bin's updates still in the loop pipeline are cancelled and
       its previous-window record is cleared.
     - ``prx_top_tb +test=tracking`` (oscillator write during tracking).
   * - S6
     - high
     - Scan capture with ``test_mode`` = 1 and ``scan_en`` = 0 clocks both domains from ``tck``,
       but shift analysis times only scan paths and functional analysis treats the domains as
       asynchronous, so hold between them is never checked.
     - The shift-mode constraints leave ``scan_en`` free, so capture paths between the
       ``clk_smp`` and ``clk_sys`` trees are timed on ``tck`` for setup and hold at both corners.
     - Sign-off timing in mode ``shift`` at the slow and fast corners.

Review of the strip-narrowing change
------------------------------------

The change that sends the tracked vectors and the oscillator words across the
top strip two bins a cycle (specification, "Tracking loop" and "Local
oscillators") was reviewed from the requirements, the specification and the
change alone, with the changed modules simulated against stand-ins for the
rest. The review found no fault that the change brings in. It confirmed the
oscillator loads (P + 4F, running θ + 4(F - f), loads at *E* + 5), the
corrections at *E* + 10 and *E* + 11, that the two groups never meet at the
repeaters, that the second group of a pair register sees the pending state of
the first, the ties and the loop latency of 21 and 22 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A BIST start or end that clears the pending partitions while a window is only partly
       in leaves the partitions still to send it to arrive after the clear. They then stand as
       pending for the next window, which is paired with their old vectors, and stays one
       window off for as long as the same partition closes last. This was in the design
       before the change. It shows at a BIST end, where the partitions finish their own BIST
       long before the top and run windows, when the end falls between the arrivals of one
       window.
     - After such a clear, the arrivals of the partitions still to come are dropped for
       ``LANE_ELECTRODES`` - 1 cycles, the bound on how far apart the partitions close a
       window.
     - ``prx_top_tb +test=bist_end``: partition 0 closes every window 60 cycles after the
       others, and the top's BIST ends between the partitions' vectors of window 4. The
       frames after the end must pair the vectors of one window, as the model gives.
   * - T2
     - low
     - With the window event one edge later, the first report beat of a partition can reach
       the top in the cycle of the window event when the partitions close a window
       ``LANE_ELECTRODES`` - 1 cycles apart, so the stated bound no longer orders them.
     - The bound is ``LANE_ELECTRODES`` - 2 cycles (specification, "Tracking loop"). Real
       first beats come about 130 cycles after ``trk_valid`` with one lane.
     - By argument; no port shows the difference with the partitions as built.
   * - T3
     - low
     - The specification's RTL freeze section still named the RTL of the freeze.
     - "RTL freeze" names the change and its reason.
     - Document change.
   * - T4
     - medium
     - The loop keeps its record of the last window through a BIST start or end. When the
       end drops a window that is only partly in, the next window is compared with the one
       before the dropped window, two windows back, and can meet the update conditions over
       a two-window phase advance. With the loop enabled this applies a wrong correction.
       It was found by the test of T1 with ``LOOP_THRESHOLD`` lowered.
     - A window that a BIST start or end drops breaks the chain: the window after it is not
       compared with any earlier window. A record still in the loop's pipeline at the drop
       is unlinked as it is kept (specification, "Tracking loop").
     - ``prx_top_tb +test=bist_end_loop``: the case of ``bist_end`` with ``LOOP_THRESHOLD``
       at 0x1000. The design before the fix sets the conditions-met bit of bin 2 in the
       first frame after the end, where the model does not, and fails.
       ``prx_top_tb +test=bist_end_gap`` ends the run where no window is partly in, and the
       window after the end must meet the update conditions against the one before it.

Review of the area-recovery plan
--------------------------------

The plan to bring the top within its die-area goal was reviewed against the
requirements and the figures of release 1.2 before the work was set. Its
findings and the fixes made:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1
     - high
     - The outline derivation solves for an aspect ratio of 2.0 and only widens the die.
       With side margins of 10 um its solve is 3871 um wide, past the least width of
       3826 um, so the margins grow back to about 32 um of dead area. Its input is the
       synthesized area times 1.10, which no recovery of ties or buffers changes.
     - The compact outline takes its width from the partition row and its side margins,
       and its height from the final cell area within the die-area goal (specification,
       "Compact outline").
     - The floorplan report of runs top-a5-3 to top-a5-8 (die 3826.56 x 1965.60 um, side
       margins 10.08 um) and ``make check-prx_top-floorplan`` on top-a5-4's placement
       (FLOORPLAN PASS, 60.2% of the free area placed), and on top-a5-13's with the lower
       macros unmirrored (FLOORPLAN PASS, 60.2%).
   * - A2
     - high
     - Measuring utilization at placement for both levels would pass the top by a change of
       definition: on the compact core the final layout lies over the band.
     - Withdrawn. The final-layout bands of "Areas and utilization" stand beside the
       die-area goal, and a run that meets the goal and not the band keeps
       ``own:utilization`` pending with its figure.
     - The own utilization check on the final layout (``make own-utilization``); no
       compact run reached a final layout, and on top-a5-7's global route the free area
       is 62.3% used (run record "Top outline, fifth attempt").
   * - A3
     - low
     - Shrinking the oscillator repeaters or the link FIFOs breaks the hold of every
       ``osc_`` bit until the load at *E* + 5, or the four commands that the interface
       states for ``mcu_rx_ready`` and ``LINK_DROP``.
     - Dropped. The recovery comes from tie cells and buffers.
     - None needed.
   * - A4
     - low
     - The stacked result buffer put the east SRAMs' clock pins 0.528 ns after their
       registers' mean, over the flow's limit of 0.5 ns, which the two-port read path
       needs (6.51 - 0.2 - 5.51 - 0.3 = 0.50 ns).
     - Judged at 0.5 ns. The SRAMs' clock buffers may hang on the nets above the leaves.
     - The flow's clock check after the tree: +0.202 to +0.224 ns on top-a5-3, +0.015
       to +0.227 ns on top-a5-4 and +0.260 to +0.267 ns on top-a5-13.
   * - A5
     - low
     - A ``test_mode`` sequence test written into the netlist benches would change locked
       files.
     - The test stands in a bench file of its own, ``tests/netlist/prx_top_mode_tb.sv``.
     - ``signoff lock``; ``make mode-sim-prx_top`` and ``make test-mode-sim``.

Review of the compact outline
-----------------------------

The compact outline and grid were reviewed from the requirements, the
specification and the change alone. What held:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - Without the side strap pairs only the ring's 11.5 um TopMetal1 sides feed the ends
       of the partition row, the worst-fed points, and no drop was given for them.
     - Measured before adoption. If the drop exceeds the top's share, the ring's sides are
       widened or a margin strap comes back.
     - ``make own-ir-drop own-current-density`` on top-a5-3's global route with estimated
       power: the outer partitions at 12.81 and 12.62 mV against 12.94 mV for the worst
       partition of the frozen outline on the same estimate, and 39.6% of the density
       limit at most. Not yet run on a routed compact layout with sign-off's power.
   * - C2
     - high
     - Ties were shared on the global placement, before legalization moves some cells by
       hundreds of um, and the tie nets are then out of every repair's reach.
     - The sharing runs on the legal placement.
     - Run top-a5-8 (880 tie cells for 4,904 loads, which are 4,897 reset pins and 7 data
       pins of constant flops, and no scan-data pin). No check measures a tie net's span
       after the later legalizations; listed as a weakness.
   * - C3
     - low
     - The height's input was called measured though no run made it, and the floorplan
       did not stop when the goal left less than the least height.
     - The input is named the assumed final cell area, and the floorplan stops on a die
       over the goal's height limit.
     - Floorplan report of top-a5-8.
   * - C5
     - low
     - The clock buffer of a mirrored SRAM was set 10 um south of its north pin edge,
       inside the macro.
     - It is set on the pin side of the keep-out.
     - Run top-a5-8.
   * - C6
     - low
     - An environment override of the result arrangement was not in the stages' stamps.
     - Dropped; the arrangement is a setting of the variant.
     - Reading of ``flow/prx_top/outline_compact.tcl``.
   * - C7
     - low
     - Both outlines build into the same folder, and the compact outline has no sign-off
       configuration or tap list.
     - A variant is built in a folder of its own (``make BUILD_ROOT=...
       TOP_OUTLINE=compact``). The tap list and sign-off configuration follow when the
       outline is frozen.
     - README, "Outlines".

Finding C4 (a TopMetal2 strap over the north core edge) did not hold: on
top-a5-4's grid the last strap ends at 1912.20 um, 25.4 um under the inner VDD
trunk, and the floorplan check's TM2.bR measure passed with 78 lines. The
review found the tie sharing sound for scan, ATPG and equivalence, the channel
straps in exactly the three channels, and the frozen outline's values
unchanged.

Review of the release 2.0 outline plan
--------------------------------------

The plan for release 2.0 keeps the compact outline's width and takes the
height that 60% of the final cell area gives (specification, "Narrow
outline"). It was reviewed against the requirements and the project's
figures before the work was set, and the review recomputed the free area,
the die (1.74% over the goal) and the final and placed utilization. Its
findings and the fixes made:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - The taps stand at 20, 50 and 80% of the edge, so narrowing the die by 80.64 um
       moves them by 4 to 44 um. Against the chip's landings for the frozen outline the
       new VSS tap at 50% overlaps a VDD landing and the 80% pair meets none. Every north
       and south pin moves by 40.32 um and the east edge by 80.64 um.
     - Release 2.0 is a new outline, frozen again with its reason, and a new hand-off with
       its own tap table, LEF, pin list and integration notes, which say that it does not
       drop into release 1.2's slot. Release 1.2's outline stays buildable with
       ``make TOP_OUTLINE=frozen``.
     - ``make own-tap-list`` against the regenerated table, ``make check-views``, and the
       floorplan check's tap items, in the release run.
   * - B2
     - medium
     - The floorplan check judged the placed top against the final band. On the new
       outline placement uses about 56% and the final layout about 60%, so a layout in the
       final band fails the placed check, and a band shifted by the growth passes a
       placement that grows less than assumed.
     - The floorplan checks of both levels judge utilization on the detailed-routed
       database that CI builds, against the specification's bands unchanged, and report
       the placed figure beside it.
     - ``make checks``: the top's routed utilization fails on release-6's final layout
       (57.18%) and on a fault that removes every third cell; the partition's on the same
       fault.
   * - B3
     - medium
     - The flow could not build the outline. The compact variant lowers the height to the
       die-area goal, a given outline with the partition-row method was cut to 504 rows
       without a message, the released settings widen the die to 3907.20 um for the side
       straps, and only the compact variant shares tie cells.
     - A variant of its own (``TOP_OUTLINE=narrow``). The floorplan stage rounds only a
       derived outline, reports each change in its report, and stops on a given outline
       that does not fit or lies off the rows and sites.
     - The floorplan report of top-r2-1 to top-r2-4 (514 rows from 514.26, width rounded
       to 7,846 sites); the frozen outline rebuilt byte for byte (run top-frozen-r2).

Review of the narrow outline
----------------------------

The narrow outline, its grid and the change were reviewed from the
requirements, the specification and the change alone, with queries on the
routed layouts of top-r2-2 and release-6. What held:

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The sign-off configuration held the narrow outline's taps while the default was
       still the frozen outline, whose outer VSS trunk lies under the new VDD source
       points.
     - The narrow outline is the default, and the tap table, pins and open items of the
       integration notes are regenerated from its layout. The frozen outline's sign-off
       uses release 1.2's configuration (commit a081727).
     - ``make own-tap-list`` and the release run.
   * - R2
     - high
     - A partition-input diode took a reset net of eight loads to nine
       (``u_part2/smp_rst_n``), and the finish stage stopped on the fanout limit.
     - The global-route stage splits a net that its diode takes over the limit, with a
       buffer for the loads farthest from the driver.
     - Run top-r2-4 (2 nets split, finish stage passes its fanout check).
   * - R3
     - medium
     - The ECO left setup at -0.229 ns on a path from the TX FIFO's pointer round a west
       detour to the writer's discard counter.
     - The narrow outline takes three ECO rounds.
     - Run top-r2-4: -0.612, -0.337, -0.074 and +0.005 ns after the rounds, +0.006 ns
       at the finish stage.
   * - R4
     - low
     - On estimated power at an activity of 0.2 the top's VSS drop was 13.53 mV against
       its share of 13.50 mV, at a clock buffer in the middle of the strip.
     - Judged by sign-off's power on the routed layout, as the plan asks.
     - The release run's power check and ``make own-ir-drop``.
   * - R5
     - low
     - Five of 792 shared tie nets span more than 80 um on the routed layout (106.4 um at
       most), since the later legalizations and repairs move their loads.
     - The span of 80 um is the sharing's bound on the legal placement, and the
       specification says so. The fanout of every tie net stays at most 8.
     - Run record "Top outline, release 2.0" gives the final layout's largest span and
       load.
   * - R6
     - low
     - The pins do not simply shift: the pin placer chose a new order within the buses and
       on the east edge, and moved some between Metal2 and Metal4.
     - The integration notes say that the LEF and DEF define every pin of release 2.0.
     - ``make check-views``.
   * - R8
     - low
     - The height was derived over the width before rounding to sites, and the width
       comparison had no tolerance.
     - The width is rounded to sites first, and the comparisons allow 1e-6 um.
     - The floorplan report of the release run.

Finding R7 did not hold as a fault: it asks the floorplan check to keep a
placed bound beside the routed one, since the requirements name the placed
design for that script. The specification judges utilization on the final
layout, and a placed bound would either fail a layout in the band or pass a
placement that ends under it (B2), so the placed figure is reported and not
judged. The review also noted that release-6's routed partition uses 65.93%
of its core against the band's 66.0%, which leaves about 930 um² of margin.
It found the side margins' supply sound (at most 7.0 mA in the ring's
TopMetal1 sides against 120.75 mA, the partitions' drop as on release-6 on the
same estimate), the bridges at the 80% taps clear, the finger-touch bus's
fences on the channels and the central gap, and all 6,393 top scan flops in
chains 0.03% apart.
