Runs
====

One row per run that reached a result. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and the specification's uncertainties unless a row
says otherwise. The record of a run that decided something is named in the
last column.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 9 9 9 9 9 11 16

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial-synth-1
     - prx_part
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_synthesis
   * - trial-synth-2
     - prx_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - trial_synthesis
   * - partition-place-1
     - prx_part
     - detailed placement
     - +0.513
     - 0.000
     - -0.704 (before the tree)
     - n/a
     - n/a
     - 849,131
     - partition_placement
   * - partition-route-1
     - prx_part
     - GDS
     - +0.134
     - 0.000
     - +0.121 (sign-off +0.007, fast)
     - 0
     - 0
     - 856,194
     - partition_route
   * - partition-route-2
     - prx_part
     - GDS
     - -0.195
     - -2.226
     - +0.049
     - 0
     - 0
     - 853,263
     - partition_route
   * - partition-route-3
     - prx_part
     - GDS
     - +0.001 (sign-off +0.036)
     - 0.000
     - +0.076 (sign-off -0.025, fast)
     - 0
     - 0
     - 856,803
     - partition_route
   * - partition-route-4
     - prx_part
     - GDS
     - +0.179 (sign-off +0.249)
     - 0.000
     - +0.084 (sign-off +0.003, fast)
     - 0
     - 0
     - 853,766
     - partition_route
   * - top-synth-3
     - prx_top
     - synthesis, 31,595 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - core_area
   * - bench-1
     - both
     - RTL testbenches, 8 of 8 runs at each level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - benches
   * - top-grid-1
     - prx_top
     - detailed placement
     - -0.354
     - -2.530
     - n/a
     - n/a
     - n/a
     - n/a
     - top_grid
   * - top-place-2
     - prx_top
     - detailed placement
     - -0.110
     - -0.757
     - -0.631 (before the tree)
     - n/a
     - n/a
     - 1,146,084
     - top_placement_rework
   * - top-place-3
     - prx_top
     - detailed placement
     - +0.207
     - 0.000
     - -0.648 (before the tree)
     - n/a
     - n/a
     - 1,148,056
     - top_placement_rework
   * - top-route-1
     - prx_top
     - global route, failed
     - n/a
     - n/a
     - n/a
     - 56,514
     - n/a
     - n/a
     - top_routing
   * - top-route-2
     - prx_top
     - detailed route, stopped
     - -0.582 (global routes)
     - -25.279
     - -0.031
     - 0
     - 780
     - n/a
     - top_routing
   * - top-route-3
     - prx_top
     - GDS, outline 150 um taller
     - -0.742
     - -27.994
     - +0.091
     - 0
     - 0
     - 1,370,599
     - top_routing
   * - top-route-4
     - prx_top
     - finish, outline 90 um taller
     - -0.990
     - -112.781
     - +0.117
     - 0
     - 0
     - 1,233,325
     - top_routing
   * - partition-full-1
     - prx_part
     - whole sign-off, 27 passed, drc and record failed
     - +0.249
     - 0.000
     - +0.003 (fast)
     - 0
     - 213 (NW.b1)
     - 599,020 (cells)
     - partition_signoff
   * - partition-route-5
     - prx_part
     - GDS, sign-off drc and timing
     - +0.058
     - 0.000
     - -0.002 (fast)
     - 0
     - 0
     - n/a
     - partition_signoff
   * - partition-route-6
     - prx_part
     - GDS, sign-off timing
     - +0.013
     - 0.000
     - -0.013 (fast)
     - 0
     - not run
     - n/a
     - partition_signoff
   * - top-place-make
     - prx_top
     - detailed placement, by make from committed files
     - +0.111
     - 0.000
     - n/a
     - n/a
     - n/a
     - n/a
     - top_placement_rework
   * - top-route-5
     - prx_top
     - GDS, outline 150 um taller, one tree from tck
     - -1.060 (sign-off -1.269)
     - -36.559
     - +0.217 (sign-off -0.037, fast)
     - 0
     - 0
     - n/a
     - top_routing
   * - top-route-6
     - prx_top
     - GDS, outline 150 um taller, port buffers kept
     - -0.904 (sign-off -0.859)
     - -18.524
     - +0.176 (sign-off -0.022, fast)
     - 0
     - 0
     - n/a
     - top_routing
   * - partition-eco-1
     - prx_part
     - GDS with the hold ECO, sign-off timing, drc and lvs
     - +0.013
     - 0.000
     - +0.028 (fast)
     - 0
     - 0
     - 852,724
     - partition_eco
   * - partition-full-2
     - prx_part
     - whole sign-off, SIGNOFF PASS, 28 passed
     - +0.013
     - 0.000
     - +0.028 (fast)
     - 0
     - 0
     - 600,278 (cells)
     - partition_eco
   * - top-stacks-1
     - prx_top
     - global route after the tree, result buffer in stacks, derived outline
     - -0.309 (tree)
     - -21.429 (tree)
     - n/a
     - 2,117
     - n/a
     - n/a
     - top_outline
   * - top-route-7
     - prx_top
     - GDS, trial outline 3907.20 x 2003.40 um, ECO
     - -1.999 (extracted)
     - -148.291
     - -0.031 (slow, extracted)
     - 48
     - 0
     - 834,390 (cells)
     - top_full_pass
   * - top-full-1
     - prx_top
     - whole sign-off on top-route-7, SIGNOFF FAIL, 25 passed
     - -2.061
     - see record
     - +0.026 (shift, fast)
     - 48
     - 0
     - 834,390 (cells)
     - top_full_pass
   * - top-tbfix-1
     - prx_top
     - lock, design, bench, mutants, coverage and netlist simulations after the benches' reset fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_full_pass
   * - part-tbfix-1
     - prx_part
     - lock, design, bench, coverage, netlist simulations and mutants after the benches' reset fix, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_full_pass
   * - top-stacks-2
     - prx_top
     - detailed route stopped, result buffer in stacks, derived outline (A60)
     - -1.508 (global route)
     - -256.501
     - n/a
     - 1,353
     - 19,266 (router, fifth iteration)
     - n/a
     - top_timing
   * - top-timing-T8b
     - prx_top
     - global route, trial outline, estimate hook, fences kept, diodes (runs T1 to T8b)
     - -0.520
     - -32.677
     - +0.113
     - 80
     - n/a
     - n/a
     - top_timing
   * - top-route-8
     - prx_top
     - GDS, frozen outline 3907.20 x 2003.40 um, ECO with fast-corner hold repair
     - -0.265 (extracted)
     - -4.771
     - +0.091 (slow), +0.031 (fast)
     - 4
     - 0
     - 845,030 (cells)
     - top_second_pass
   * - top-full-2
     - prx_top
     - whole sign-off on top-route-8 before the hold repair, stopped in DRC and LVS
     - -0.322
     - see record
     - -0.0146 (slow)
     - 4
     - not run
     - n/a
     - top_second_pass
   * - top-full-3
     - prx_top
     - whole sign-off on top-route-8, SIGNOFF OPEN, 27 passed; open: slack, electrical, goals
     - -0.334
     - see record
     - +0.010
     - 4
     - 0
     - 845,030 (cells)
     - top_second_pass
   * - top-rtl-1
     - prx_top
     - sign-off design and bench on the strip-narrowing RTL, before the review's fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_4
   * - top-rtl-2
     - prx_top
     - sign-off design and bench on commit 24fc758, 13 of 13, tracking latency 22 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_4
   * - top-a4-1
     - prx_top
     - global route at 3907.20 x 1927.80 um, result buffer in a row, loop and pair fences
     - -2.006
     - -773.050
     - +0.007
     - 40,139
     - not run
     - n/a
     - top_outline_4
   * - top-a4-2
     - prx_top
     - global route at 3907.20 x 1927.80 um, result buffer in a row, loop fence in the gap
     - -1.582
     - -437.814
     - -0.728
     - 43,035
     - not run
     - n/a
     - top_outline_4
   * - top-a4-3
     - prx_top
     - global route at 3907.20 x 1927.80 um, result buffer in stacks (clock check relaxed)
     - -1.324
     - -204.045
     - +0.021
     - 238
     - not run
     - n/a
     - top_outline_4
   * - top-frozen-f1
     - prx_top
     - placement on the frozen outline with the strip change and a loop fence, stopped in the tree
     - -1.374 (placement)
     - -201.667
     - n/a
     - n/a
     - not run
     - n/a
     - top_outline_4
   * - top-frozen-f2
     - prx_top
     - tree on the frozen outline, strip change, no loop fence (global route stopped at a report folder)
     - +0.025
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - top_outline_4
   * - top-route-9
     - prx_top
     - GDS on the frozen outline, commit e0b1c12 (strip change, ties, macro slews)
     - -0.175
     - -0.859
     - +0.148
     - 3
     - 0
     - 676,833 (cells, synthesis)
     - top_third_pass
   * - top-eco-price
     - prx_top
     - ECO of top-route-9 with area priced lower, then with pin swaps; dropped
     - -0.231
     - -2.528
     - +0.164
     - n/a
     - 0
     - n/a
     - top_third_pass
   * - release-1
     - prx_part
     - make signoff from a clean checkout of 0279183, SIGNOFF PASS, 28 checks
     - +0.013
     - 0.000
     - +0.028
     - n/a
     - 0
     - 600,278 (cells)
     - release_run
   * - release-1
     - prx_top
     - make signoff from a clean checkout of 0279183, SIGNOFF FAIL (crossings, electrical: configuration); open slack, goals
     - -0.175
     - -0.842
     - +0.026
     - 3
     - 0
     - 880,120 (cells)
     - release_run
   * - release-cross
     - prx_top
     - crossings on the release-1 build with the configuration of 2e4b605, 15 of 15
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - release-elec
     - prx_top
     - electrical on the release-1 build without its pending row, 28 of 28
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - top-eco-1
     - prx_top
     - ECO and finish on top-route-9 with clock buffers and the partitions re-balanced (dropped)
     - -2.881
     - -30.957
     - +0.147
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-2
     - prx_top
     - ECO and finish on top-route-9 with clock buffers on the last setup misses (kept, commit 2f00972)
     - +0.006
     - 0.000
     - +0.148
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-3
     - prx_top
     - as top-eco-2, then a hold repair in shift at the fast corner (dropped)
     - -2.965
     - -17.850
     - +0.175
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-route-10
     - prx_top
     - layout of top-route-9's netlist with AFE port delay cells and a partition lead (stopped at finish, dropped)
     - -0.313 (ECO)
     - -10.112 (ECO)
     - +0.032 (ECO)
     - 0
     - 0
     - n/a
     - top_fourth_pass
   * - top-route-11
     - prx_top
     - layout of the loop fix with the changes of top-route-10 (dropped)
     - -2.297
     - -7.140
     - +0.098
     - 2 edges
     - 0
     - n/a
     - top_fourth_pass
   * - top-route-12
     - prx_top
     - layout of the loop fix (commit ccb9599), one ECO round
     - -0.691
     - -11.077
     - +0.099
     - 1 edge
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-5
     - prx_top
     - second ECO round on top-route-12 without the south-row rule (dropped)
     - -1.897
     - -1.897
     - +0.098
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-6
     - prx_top
     - two ECO rounds on top-route-12 in two sessions
     - +0.024
     - 0.000
     - +0.098
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-7
     - prx_top
     - the committed ECO on top-route-12 (commit 202f326), flat timing passes
     - +0.060
     - 0.000
     - +0.099
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-8
     - prx_top
     - the committed ECO on top-route-12 with the clock levels (commit 6be777f), flat timing and clock levels pass
     - +0.060
     - 0.000
     - +0.100
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-groute-1
     - prx_top
     - global route of top-route-12's tree with a band of full Metal2 and Metal4 capacity at the result macros (dropped)
     - -0.044 (global route)
     - -0.044
     - +0.071
     - 22 edges
     - n/a
     - n/a
     - top_fourth_pass
   * - top-groute-2
     - prx_top
     - as top-groute-1 with the band from 36 um below the macros (dropped)
     - +0.078 (global route)
     - n/a
     - +0.097
     - 107 edges
     - n/a
     - n/a
     - top_fourth_pass
   * - top-groute-3
     - prx_top
     - global route of release-5's tree with no capacity in the slivers beside the result macros (dropped)
     - +0.022 (global route)
     - 0.000
     - +0.081
     - 1 edge
     - n/a
     - n/a
     - top_fifth_pass
   * - top-macros-1
     - prx_top
     - macro stage to finish with the result macros' pin edge on the gcell grid; finish stopped on a reset net of 9 loads (dropped)
     - -0.251 (ECO, router extraction)
     - n/a
     - +0.030 (fast, ECO)
     - 0 first pass, 1 edge after repairs
     - 0
     - n/a
     - top_fifth_pass
   * - top-groute-4
     - prx_top
     - global route of top-macros-1's tree with the slivers' regions (dropped)
     - +0.075 (global route)
     - 0.000
     - +0.116
     - 0 first pass, 1 edge after repairs
     - n/a
     - n/a
     - top_fifth_pass
   * - top-macros-2
     - prx_top
     - top-macros-1 with the result macros moved off the slivers, to global route (dropped)
     - +0.059 (global route)
     - 0.000
     - +0.167
     - 6 edges first pass, 1 after repairs
     - n/a
     - n/a
     - top_fifth_pass
   * - top-eco-9
     - prx_top
     - slew repair in the ECO's last edit on global-route wires (dropped)
     - -0.130
     - -0.162
     - +0.100
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-eco-10
     - prx_top
     - slew repair in the ECO's last edit on extracted wires (dropped)
     - -0.123
     - -0.147
     - +0.100
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - top-finish-1
     - prx_top
     - slew repair in the finish stage on release-4's ECO database (kept, commit 3170517)
     - +0.060
     - 0.000
     - +0.100
     - n/a
     - 0
     - n/a
     - top_fourth_pass
   * - release-4
     - both
     - make -j3 signoff from a clean checkout of 6be777f; partition SIGNOFF PASS; top stopped in DRC after electrical failed (22 scan-enable slews) and LVS ran before the partition's sign-off
     - +0.060 (top finish)
     - 0.000
     - +0.100
     - 1 edge
     - n/a
     - 880,000 (cells)
     - release_run
   * - release-5
     - prx_top
     - sign-off and own checks of 3170517 on release-4's build with the top's finish and GDS redone
     - +0.063
     - 0.000
     - +0.047
     - 1 edge
     - 0
     - 882,994 (cells)
     - release_run
   * - head-func-1
     - both
     - sign-off's design, bench, coverage and mutants checks of bfaff05 (shared benches, bist_end_gap)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - release-6
     - both
     - make -j2 signoff --record from a clean checkout of a081727; partition SIGNOFF PASS, top SIGNOFF OPEN (die-area goal), own checks pass but utilization; DEFs byte-identical to release-4 and release-5
     - +0.063
     - 0.000
     - +0.047
     - 1 edge
     - 0
     - 882,994 (cells)
     - release_run
   * - antenna-1
     - prx_top
     - make own-antenna (e001c70) on release-6's top GDS: stricter antenna deck, no marker
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers
     - n/a
     - release_run
   * - head-own-1
     - both
     - make -j3 signoff-own of 62d0eed on release-6's build: own checks pass but utilization, antenna no marker, 14 fault tests fail as they must
     - +0.013 (flat)
     - 0.000
     - +0.020 (flat, shift fast)
     - n/a
     - 0 markers (antenna)
     - n/a
     - release_run
   * - top-a5-rec
     - prx_top
     - detailed placement on the frozen outline: ties shared (span 40 um), placer's own repairs off
     - -0.015
     - -0.015
     - n/a
     - n/a
     - n/a
     - 781,710 (placed cells)
     - top_outline_5
   * - top-a5-1
     - prx_top
     - global route, compact outline, result buffer in a row, setup repairs on failing paths alone
     - -1.322
     - -471.700
     - +0.066
     - 229 edges after the tree
     - n/a
     - 832,556 (cells)
     - top_outline_5
   * - top-a5-2
     - prx_top
     - global route, compact, stacks, setup repairs on failing paths alone
     - -6.600
     - -177.776
     - -0.020
     - 2 edges after the tree
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-3
     - prx_top
     - global route, compact, stacks
     - -3.618
     - -17.952
     - -0.600
     - 2 edges after the tree
     - n/a
     - 828,024 (cells)
     - top_outline_5
   * - top-a5-4
     - prx_top
     - global route, compact, stacks, SRAM clock buffers on branch nets
     - -2.957
     - -60.177
     - +0.016
     - 3 after the tree, 260 after the reroute
     - n/a
     - 835,514 (cells)
     - top_outline_5
   * - top-a5-5
     - prx_top
     - global route, as top-a5-4 with 60 um more west of the west stack
     - -4.655
     - -86.477
     - -0.026
     - 3 after the tree
     - n/a
     - 830,916 (cells)
     - top_outline_5
   * - top-a5-6
     - prx_top
     - global route, as top-a5-5 with gaps two rows wider
     - -8.484
     - -596.074
     - +0.024
     - 1 after the tree
     - n/a
     - 834,182 (cells)
     - top_outline_5
   * - top-a5-7
     - prx_top
     - global route, as top-a5-6 with the SRAM wrappers fenced into the gaps
     - -2.961
     - -148.742
     - -0.287
     - 0 after the tree, 0 after the reroute
     - n/a
     - 810,123 (cells)
     - top_outline_5
   * - top-a5-8
     - prx_top
     - global route, compact as committed in b2dcf99
     - -1.832
     - -115.709
     - -0.180
     - 22 after the tree, 44 after the reroute
     - n/a
     - 816,934 (cells)
     - top_outline_5
   * - top-a5-9
     - prx_top
     - global route, as top-a5-8 with the BIST sequencer fenced in the middle
     - -3.050
     - -235.044
     - +0.045
     - 8 after the tree
     - n/a
     - 811,656 (cells)
     - top_outline_5
   * - top-a5-10
     - prx_top
     - global route, as top-a5-9, placer seed 2
     - -5.714
     - -450.012
     - -0.047
     - 16 after the tree
     - n/a
     - 813,006 (cells)
     - top_outline_5
   * - top-frozen-check
     - prx_top
     - final DEF of the default (frozen) outline on 00d0f11 (and on aa8ea18 and b2dcf99 before it), byte-identical to release-6 (md5 6029fdcb)
     - +0.060
     - 0.000
     - +0.100
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - supply-a5-3
     - prx_top
     - make own-ir-drop own-current-density on top-a5-3's global route, estimated power: partitions 12.81 mV, top cells 14.22 mV
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - supply-frozen-gr
     - prx_top
     - the same on release-6's global route of the frozen outline: partitions 12.94 mV, top cells 14.84 mV
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-11
     - prx_top
     - global route, compact, lower macros unmirrored, wrappers fenced on their pin sides
     - -4.897
     - -103.495
     - +0.016
     - 0 after the tree, 9 after the reroute
     - n/a
     - 816,691 (cells)
     - top_outline_5
   * - top-a5-12
     - prx_top
     - global route, as top-a5-11, placer seed 2
     - -4.007
     - -361.922
     - -0.862
     - 18 after the tree, 18 after the reroute
     - n/a
     - 814,884 (cells)
     - top_outline_5
   * - fresh-a5-11
     - prx_top
     - by hand on top-a5-11's global route: a fresh global route and a second round of repairs
     - -0.929
     - -155.4
     - +0.033
     - 2 with free tracks, 0 short
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-13
     - prx_top
     - global route, compact as committed in aa8ea18 (fresh route and second repairs)
     - -0.912
     - -140.725
     - +0.040
     - 0 after the tree, 2 at the end
     - n/a
     - 817,402 (cells)
     - top_outline_5
   * - top-a5-14
     - prx_top
     - global placement, as top-a5-13 with the track pairs fenced: stopped on the over-full fence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-15
     - prx_top
     - global route, as top-a5-13, placer seed 2
     - -3.933
     - -270.563
     - -0.100
     - 18 after the tree, 30 at the end
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-16
     - prx_top
     - clock tree, as top-a5-13 with a buffer at each ``trk_`` pin: stopped by the flow's clock check (SRAM clock pin +0.582 ns)
     - -1.184 (stitch)
     - -29.902
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-17
     - prx_top
     - clock tree, as top-a5-16, placer seed 2: stopped by the flow's clock check
     - -1.497 (stitch)
     - -88.151
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - top-a5-18
     - prx_top
     - global route, top-a5-13 rerun on 00d0f11 (the shared repair round): the same figures
     - -0.912
     - -140.725
     - +0.040
     - 0 after the tree, 2 at the end
     - n/a
     - n/a
     - top_outline_5
   * - ci-7
     - both
     - bash .ci/run in a clean clone of 07dd30b with an empty home: 15 of 15 steps pass, the top's final DEF byte-identical to release-6 (md5 6029fdcb)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_5
   * - top-r2-1
     - prx_top
     - global route, narrow outline 3826.56 x 2003.40 um (release-6's netlist and partition), result pairs 20 um apart
     - -0.121
     - -0.198
     - +0.103
     - 9 edges after the tree, 2 at the end
     - n/a
     - 848,484 at the global route
     - top_outline_r2
   * - top-r2-2
     - prx_top
     - detailed route, result pairs 40 um apart: stopped by 2 TopMetal1 spacing violations between a VSS strap and the bridge at the 80% taps
     - -0.003 (global route)
     - -0.003
     - +0.137
     - 0 after the tree, 0 at the end
     - 2
     - n/a
     - top_outline_r2
   * - top-r2-3
     - prx_top
     - finish, with the bridges reaching over a near VSS strap: stopped by a reset net at fanout 9 (the diode at ``u_part2/smp_rst_n``); ECO -0.717 to -0.229 ns in two rounds
     - -0.229 (ECO)
     - -0.531
     - +0.128
     - 0 after the tree
     - 0
     - n/a
     - top_outline_r2
   * - top-r2-4
     - prx_top
     - GDS, with the diode nets split to the fanout limit and three ECO rounds (-0.612, -0.337, -0.074, +0.005 ns); final DEF md5 1b00e034
     - +0.006
     - 0.000
     - +0.162
     - 0 after the tree, 0 at the end
     - 0
     - 851,716 final
     - top_outline_r2
   * - top-frozen-r2
     - prx_top
     - final, ``TOP_OUTLINE=frozen`` with the flow of 74e830f (the floorplan's rounding and reports, the bridges, the diode split off): final DEF byte-identical to release-6 (md5 6029fdcb)
     - +0.060
     - 0.000
     - +0.100
     - 1 edge
     - 0
     - n/a
     - top_outline_r2
   * - top-r2-4-signoff
     - prx_top
     - sign-off on top-r2-4's build, stopped in its DRC to free memory for release-7: every check passes that ended, but the legal-placement item (no verdict, a ``tool:`` row) and LVS (the partition not signed off in that build)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - top_outline_r2
   * - ci-8
     - both
     - bash .ci/run in a clean clone of 74e830f with an empty home: 15 of 15 steps pass (4,003 s, niced beside release-7), the top's final DEF that of top-r2-4 (md5 1b00e034)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_outline_r2
   * - views-7
     - both
     - make views check-views test-check-views on a copy of release-7's layouts: check-views passes at both levels (2,132 arcs of the top's slow view within 0.050 ns of the flat layout); the fault test needed its LEF-size line freed from release 1.2's width (a46b977), then every fault fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - release-7
     - both
     - make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12 in a clean clone of 74e830f (release 2.0), 12,055 s, exit 0: partition SIGNOFF PASS (28), top SIGNOFF OPEN (27 pass; open the die-area goal and the legal item, a tool: row); every own check passes and every fault test fails; then signoff run --release on the partition: SIGNOFF PASS (29); final DEFs b584abba and 1b00e034
     - +0.006
     - 0.000
     - +0.028
     - 0, 0
     - 0
     - 851,716 (top cells)
     - release_run
   * - rebuild-8
     - both
     - ``make route-prx_top gds-prx_top`` on 199dcdc (release 2.0's flow and RTL) with an empty build folder on the replaced machine: the top's final DEF of release-7 byte for byte (md5 1b00e034)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design_faults
   * - bench-part-2, bench-top-2
     - both
     - ``signoff run --only design,bench`` on the merged mends (62bf193): storm, wrong_index, window_skew and frame_cut pass; the partition's window run and the top's pause run fail in the benches (WINDOW reference without the tag, pause run too short)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design_faults
   * - bench2-1
     - both
     - ``signoff run --only design,bench`` at 290d30c (benches following the mended rules): partition 14 of 14, top 17 of 17
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - design_faults
   * - fix-1
     - both
     - GDS at 89e07f8 (mended RTL): partition sign-off setup -0.175 ns (merge adder into ``store_sum[124]``); the top's ECO stopped on one Metal4 antenna; with the ECO's antenna repair the top finished at +0.051 ns (flow)
     - -0.175 (partition, sign-off)
     - -0.262
     - n/a
     - 0, 0
     - 0
     - n/a
     - design_faults
   * - fix-2
     - both
     - GDS at 57f2f53 with synthesis counting the 5% derate in the partition and the ECO's antenna repair: partition +0.189/+0.016 ns, top +0.056/+0.045 ns at sign-off (slack and electrical groups)
     - +0.056
     - 0.000
     - +0.045
     - 0, 0
     - 0
     - n/a
     - design_faults
   * - release-8
     - both
     - ``make -j2 signoff`` in a clean clone of 50c4abb: partition 27 checks pass, die-area goal fails (1,316,900 um2, a derived core 1.92 um wider); stopped in the top's sign-off, whose outline had grown to 3834.24 um
     - +0.189 (partition)
     - 0.000
     - +0.016
     - n/a
     - 0
     - 1,316,900 (partition die)
     - design_faults
   * - fix-3
     - both
     - GDS at fcb3bb8 (partition core frozen at 898.08 x 1440.18 um): both outlines as frozen; partition +0.032/+0.034 ns, top +0.049/+0.049 ns at sign-off (slack and electrical groups), no overflow, setup +0.009 ns at the global route
     - +0.049
     - 0.000
     - +0.049
     - 0, 0
     - 0
     - n/a
     - design_faults
   * - release-9
     - both
     - ``make -j2 signoff`` in a clean clone of 58ed8dd: partition SIGNOFF PASS (28); stopped in the top's sign-off to take in the benches' new checks
     - +0.032 (partition)
     - 0.000
     - +0.034
     - n/a
     - 0
     - 1,314,085 (partition die)
     - design_faults
   * - fix-4
     - prx_top
     - final, fix-3 with the top's pins placed from release-7's DEF: no overflow, setup +0.045 ns after the global route's repairs, -0.827 ns after the detailed route, ECO rounds to -0.225 ns; pin list dropped
     - -0.242
     - -0.714
     - +0.107
     - 0, 0
     - 0
     - n/a
     - design_faults
   * - release-10
     - both
     - ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a clean clone of 7af9624 (release 2.1), 7,211 s, exit 2: partition SIGNOFF PASS (28), top SIGNOFF OPEN (27 pass; open the die-area goal and the legal item, a tool: row); own checks pass but the flat timing (shift hold at the fast corner, -0.022 ns at 27 mcu_tx_data outputs); then signoff run --release on the partition: SIGNOFF PASS (29); final DEFs 0eec639c and 42ce6f85, those of fix-3
     - +0.049
     - 0.000
     - +0.049
     - 0, 0
     - 0
     - 851,886 (top cells)
     - release_run
   * - views-8
     - both
     - make views check-views test-check-views on fix-3's layouts (release-10's byte for byte): check-views passes at both levels, and every fault fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - ci-9
     - both
     - bash .ci/run in a clean clone of 7af9624 with an empty home: 15 of 15 steps pass (2,217 s, niced beside release-10)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - bench28-part-old
     - prx_part
     - ``signoff run --only design,bench`` on release 2.1's RTL (7c22504) with release 2.2's benches: 11 of 15 items; wrong_pattern fails (a report holds another window's markers), and bursts, bist and storm fail on the slot references
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - bench28-top-old
     - prx_top
     - the same on the top: 15 of 17 items; wrong_lane fails (frame 2 mixes windows) and the bursts case at frame 0/3 word 19
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - bench28-part-new4
     - prx_part
     - ``signoff run --only design,bench`` on the mended RTL with every new test (34bddb9): 15 of 15 items (bench28-part-new to -new3 passed the earlier versions)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - bench28-top-new
     - prx_top
     - the same on the top (40605ef): 17 of 17 items; wrong_lane 25 frames, none mixing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - trial28
     - both
     - GDS of the mended RTL through release 2.1's flow: partition finish stage -0.128 ns (ECO extraction -0.220 ns, SRAM read-data registers to store_sum); top -0.081 ns on that partition
     - -0.128 (partition)
     - -0.256
     - +0.091
     - 0
     - 0
     - n/a
     - window_slots
   * - trial28b
     - prx_part
     - ECO setup repair on trial28's partition: sizing -0.073 ns; sizing and buffering with registers kept +0.013 ns; margin 0.12 ns -0.007 ns; three rounds +0.036 ns (kept)
     - +0.036
     - 0.000
     - +0.091
     - 0
     - 0
     - n/a
     - window_slots
   * - trial29
     - both
     - GDS with the committed flow (a2dece9): partition sign-off slack +0.036/+0.027 ns; top finish -0.122 ns until the last hold repair saw the slow corner, then sign-off slack +0.063/+0.050 ns; make own-flat-timing passes (shift fast hold +0.033 ns); utilization partition 66.52%, top 60.29%
     - +0.063
     - 0.000
     - +0.050
     - 0, 0
     - 0
     - n/a
     - window_slots
   * - trial29-part-func
     - prx_part
     - ``signoff run --only equiv,rtl,structure,coverage,mutants,gatesim`` on trial29: each passes; mutants 27 of 30 and 18 of 20 (survivors 19, 21, 28 in the waiting close, 103, 108), answered for 103 by a test in 34bddb9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - top-func-12
     - prx_top
     - ``signoff run --only design,bench,coverage,mutants`` with wrong_lane's short bursts and marker-adjacent errors on partition 0 only: passes; survivors 1 and 90 left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - top-func-12b
     - prx_top
     - the same with those errors rotated over the partitions: passes; survivor 1 caught, 90 left
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - top-func-12c
     - prx_top
     - the same with those errors on every partition at once (98956e3): bench 17 of 17, coverage 99.05%/98.97%, mutants 93.3%/85% (survivors 19, 30, 90, 97, 106)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - window_slots
   * - release-11
     - both
     - ``make -j2 signoff`` in a clean clone of c4573e6: stopped in the partition's sign-off, after its mutants left survivor 103, to take in the test that catches it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - release-12
     - both
     - ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a clean clone of 34bddb9 (release 2.2), 10,005 s, exit 0: partition SIGNOFF PASS (28), top SIGNOFF OPEN (27 pass; open the die-area goal and the legal item, a tool: row); own checks pass, the flat timing among them (shift fast hold +0.033 ns); final DEFs 7bf75526 and a3b2480a, those of trial29
     - +0.063
     - 0.000
     - +0.050
     - 0, 0
     - 0
     - 857,331 (top cells)
     - release_run
   * - rel12-part-release
     - prx_part
     - ``signoff run signoff/prx_part.toml --release`` on release-12's build: SIGNOFF PASS, 29 checks
     - +0.036
     - 0.000
     - +0.027
     - n/a
     - 0
     - 1,314,085 (partition die)
     - release_run
   * - views-9
     - both
     - make views check-views test-check-views on trial29's layouts (release-12's byte for byte): check-views passes at both levels (2132 arcs within 0.050 ns of flat), and every fault fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - ci-10
     - both
     - bash .ci/run in a clean clone of 34bddb9 with an empty home: 15 of 15 steps pass (3,107 s, niced beside release-12)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - ci-11
     - both
     - bash .ci/run in a clean clone of 98956e3 with an empty home: 15 of 15 steps pass (3,455 s, niced beside the partition's --release run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - b31-top-old
     - prx_top
     - ``signoff run --only design,bench`` on release 2.2's RTL with the new top bench: 16 of 17 items; the run stops in lone_lane at frame 5 (partition 1 a window late)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-top-old-edge
     - prx_top
     - the same bench's edge_lane alone on release 2.2's RTL: frame 2 holds sweep 4 alone from partition 2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-top-new2
     - prx_top
     - top bench on the mended RTL (0931b68): 17 of 17; lone_lane and edge_lane without a mixed frame
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-part-new2
     - prx_part
     - partition bench on the mended RTL (0931b68): 15 of 15; wrong_pattern 68 broken bursts in 84 sweeps, every close within 4 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - trial31
     - prx_part
     - the mended RTL through release 2.2's flow: ECO -0.390 ns before, -0.417 ns after three rounds, stopped (merge adder path over 1.44 mm)
     - -0.417
     - -9.989
     - +0.028
     - 0
     - 0
     - n/a
     - lane_faults
   * - t31e1
     - prx_part
     - trial31 with area priced lower in the ECO: -0.417 ns, dropped
     - -0.417
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - lane_faults
   * - t31e2
     - prx_part
     - trial31 with the merge controls clocked two levels early: finish -0.083 ns, dropped
     - -0.083
     - -0.264
     - +0.106
     - 0
     - 0
     - n/a
     - lane_faults
   * - t31e3
     - both
     - pin swaps and rebuilt cones in the partition's setup repairs: partition finish +0.283 ns; top on it -0.044 ns at finish with release 2.2's top ECO
     - +0.283 (part)
     - 0.000
     - +0.152
     - 0, 0
     - 0
     - n/a
     - lane_faults
   * - t31e5
     - prx_top
     - t31e3's top ECO with pin swaps: finish +0.019 ns; sign-off slack partition +0.284/+0.039, top +0.019/+0.049 ns; equivalence passes at both levels; make own-flat-timing passes
     - +0.019
     - 0.000
     - +0.049
     - 0
     - 0
     - n/a
     - lane_faults
   * - top-func-13a
     - prx_top
     - ``signoff run --only design,bench,coverage,mutants`` on the files of 0931b68: bench 17 of 17, coverage 98.99%/98.78%, mutants 93.3%/75% (survivors 19, 30, 94, 96, 98, 102, 106)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-top-new4
     - prx_top
     - top bench at 67556e5 with parked_lane: 17 of 17
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-top-mut102
     - prx_top
     - the same bench with the run-length wrap constant 15 made 14 in every partition: parked_lane and the bursts case fail, as they must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - b31-part-new3
     - prx_part
     - partition bench at 78c60c5: 15 of 15; wrong_pattern 74 broken bursts and three broken window ends in 92 sweeps, closes within 4 cycles, drop counter as the reference
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - part-func-13
     - prx_part
     - ``signoff run --only design,bench,coverage,mutants`` at 78c60c5 (release-13's RTL): bench 15 of 15, coverage 100%/100%, mutants 90%/90% (survivors 19, 21, 30, 104, 107)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - b31-top-new5
     - prx_top
     - top bench at e43987f (one frame-waiting task): 17 of 17
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - release-13
     - both
     - ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a clean clone of 67556e5 (release 2.3), 8,708 s, exit 0: partition SIGNOFF PASS (28), top SIGNOFF OPEN (27 pass; open the die-area goal and the legal item, a tool: row); own checks pass, the flat timing among them; final DEFs 4c4ee9ca and 4f353e60, those of t31e3
     - +0.019
     - 0.000
     - +0.049
     - 0, 0
     - 0
     - 830,017 (top cells)
     - release_run
   * - views-10
     - both
     - make views check-views test-check-views on release-13's layouts: check-views passes at both levels (2132 arcs within 0.050 ns of flat), and every fault fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - rel13-part-release
     - prx_part
     - ``signoff run signoff/prx_part.toml --release`` on release-13's build: SIGNOFF PASS, 29 checks
     - +0.284
     - 0.000
     - +0.039
     - n/a
     - 0
     - 1,314,085 (partition die)
     - release_run
   * - ci-13
     - both
     - bash .ci/run in a clean clone of 8dea8b9 with an empty home: 15 of 15 steps pass (3,464 s, niced beside release-13 and its --release run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - part-func-13a
     - prx_part
     - ``signoff run --only design,bench,coverage,mutants`` on the files of 0931b68: bench 15 of 15, coverage 100%/100%, mutants 86.7%/80% (survivors 19, 21, 28, 30, 94, 101, 104, 107), which 78c60c5's checks answer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_faults
   * - ci-12
     - both
     - bash .ci/run started twice and not a result: first with the machine's environment stripped (synthesis found no kit path, 4 of 15), then in a folder that a stopped earlier attempt still wrote into (function-prx_part refused the folder, 14 of 15); ci-13 is the run of record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - b35-top-old
     - prx_top
     - ``signoff run --only design,bench`` with the bench of fa321f0 on release 2.3's RTL (a8c6db9): 16 of 17, ``pause,short_pairs,three_wrong,pair_storm`` stops in ``short_pairs`` at cycle 38923 (frame 5 mixes windows)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - b35-top-old3
     - prx_top
     - the same bench and RTL with each new test in a run of its own: ``short_pairs`` (cycle 13950, frame 5), ``three_wrong`` (cycle 10790, frame 2) and ``pair_storm`` (4 frames in 5120 cycles) all fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - b35-top-new2
     - prx_top
     - ``signoff run --only design,bench`` on the files of 39d7812: 17 of 17, tracking latency 22 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - b35-part-new
     - prx_part
     - ``signoff run --only design,bench`` on the files of 39d7812: 15 of 15, ``wrong_pattern`` 46 windows within 4 cycles of a clean lane's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - t35
     - prx_part
     - ``make route-prx_part abstract-prx_part`` on fa321f0 (mended RTL before the full-slot flag), then ``signoff run --only slack,electrical,equiv``: equivalence, electrical 28 of 28 and slack 63 of 63 pass
     - +0.090
     - 0.000
     - +0.023
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - t35-top
     - prx_top
     - ``make route-prx_top`` on t35's partition: detailed route -0.041 ns, ECO three rounds to +0.052 ns, final +0.068 ns setup, slow hold +0.184 ns, fast hold +0.039 ns (flow's own figures, not the sign-off command's)
     - +0.068
     - 0.000
     - +0.184
     - n/a
     - n/a
     - n/a
     - short_bursts
   * - release-14
     - both
     - ``make -j2 signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=12`` in a clean clone of ab08d77 (release 2.4), 12,283 s, exit 0: partition SIGNOFF PASS (28), top SIGNOFF OPEN (27 pass; open the die-area goal and the legal item, a tool: row); own checks pass, the flat timing among them; final DEFs 974b1891 and bb4d02d8
     - +0.024
     - 0.000
     - +0.049
     - 0, 0
     - 0
     - 859,830 (top cells)
     - release_run
   * - rebuild-23
     - both
     - ``make route-prx_top`` in a worktree of 67556e5 on this machine: DEF md5 4c4ee9ca and 4f353e60, release-13's byte for byte; read for the pin comparison of release 2.4
     - +0.019
     - 0.000
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - ci-14
     - both
     - bash .ci/run in a clean clone of 9e48a4e with an empty home, at a lower priority beside release-14: 15 of 15 pass, 4,186 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_run
   * - b35-top-new
     - prx_top
     - ``signoff run --only design,bench`` on the working files before fa321f0, with the three new tests in the lane-fault run: 16 of 17, the run passed ``short_pairs`` (19 frames, none mixing) and stopped at the bench's 200,000-cycle watchdog in ``three_wrong``; the tests moved to the run with ``pause``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - short_bursts
