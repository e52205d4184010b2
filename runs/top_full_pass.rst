Top first full pass
===================

The top was built by ``make gds-prx_top`` from commit 95452f2 (run
top-route-7): the pair selection of commit 14e46eb, the trial outline of
3907.20 x 2003.40 um and the partition of partition-full-2. Its whole
sign-off run, ``signoff run signoff/prx_top.toml -j 12 --record`` (run
top-full-1), and ``make signoff-own`` then ran on that layout.

Back end
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Detailed placement
     - setup +0.040 ns
   * - Clock trees
     - setup -0.338 ns; SRAM clock pins +0.13 to +0.19 ns from the register mean
   * - Global route
     - 48 tracks of overflow after the tree; setup -1.461 ns on the routes, -2.251 ns after the
       stage's repairs (912 hold buffers, 7,305 cells resized and then legalized)
   * - Detailed route
     - 0 violations, 0 antenna violations, 0 rule markers, in about 14 minutes at 8 threads
   * - ECO
     - setup -2.004 ns extracted before, -1.999 ns after; 23 cells resized, 18 wires rerouted
   * - GDS
     - ``build/prx_top/11_final.gds`` with the partitions' GDS merged, 360 cells

The global route's repair reached -0.22 ns during the repair, so the loss
comes from legalizing the 7,305 resized cells in a full strip, not from
the repair itself. A first ECO that also repaired slew and load put 13,246
buffers on 11,184 nets and left the router 132,000 violations in its third
pass, so the ECO now repairs setup alone, and that repair gave up at once
(RSZ-0062) on the BIST compare path.

Sign-off
--------

The run took 75 minutes at 12 cores, 74 of them in DRC, and ended:

.. code-block:: text

   SIGNOFF FAIL prx_top (not signed off): 25 passed; failed: gatesim, antenna;
   open: slack, electrical, goals; not applicable: frozen, rebuilt, faults, record
   PASS  lock design size placement structure grid bench equiv crossings coverage
         macros rtl parasitics corners exceptions clocks constrained power sdc
         routing ir mutants lvs drc levels
   OPEN  goals        bench_electrode_ksps 2400 against 4800
   FAIL  antenna      7 nets break an antenna rule: net10131 on Metal3 at
                      u_part3/cfg_wdata[4] (ratio 236.99, at most 200.00) ...
   OPEN  electrical   slew 120 pins over; worst u_core.g_pair[0].u_pair.u_pair_gate
                      .u_cell/SCE 6.378 ns (at most 2.507); capacitance 116 pins over
   OPEN  slack        setup/func/slow_1p08V_125C: -2.0613 ns, u_core.g_macro[1]
                      .u_sram.port_b_d2 to u_core.g_macro[1].u_sram.bist_fail;
                      615 of 14701 endpoints miss
   FAIL  gatesim      fails from seed1: frame 0/0 word 8 (slot 0 bin 0 word 8):
                      model 0x31082a01, seen 0x3007c101

Shift-mode timing passes at both corners, so capture between the
``clk_smp`` and ``clk_sys`` trees meets setup and hold on the routed top.
Hold passes in every mode and corner on the partitions' timing views, by
+0.026 ns at the least (shift, fast corner). DRC passed with the partitions
as black boxes checked in their own run, and without the density rules.
Static drop read 0.624% (6.74 mV) at the workload's power of 214.1 mW. The
slew misses lie on the test enable (``scan_en`` or ``test_mode``) that
reaches every clock gate's ``SCE`` pin with no buffer tree, since case
analysis holds it constant and the repairs skip it.

The netlist simulations passed from all-ones and from seeds 2 and 3 (but
bursts), and failed from seed 1 in seven of the eight runs, on the
synthesized netlist as well as on the final one. The failing word was
partition 2's first report entry of frame 0 (electrode 48 in place of 49).

The cause lay in the benches. In two-state simulation a reset pin that
starts low has no falling edge, and a reset synchronizer starts at a random
value, so a flop with an asynchronous reset clears only at the first edge
of its own clock, and a flop behind a clock gate, which sees no edge in
reset, keeps its start value. ``u_part2.u_osc.g_bin[b].freq_q`` kept one
through reset from seed 1 (0x9de469e8 in an RTL run from seed 12), so that
partition's oscillator ran at a random frequency until the first frame
start loaded it. The RTL bench from 60 random initial states failed 28 to
45 times in each test for the same reason, with assertions at the first
clock edge as well. Both benches now start with the reset pins high and
``test_mode`` high, drop the pins at 0.01 ns, which test mode takes to
every flop, and end test mode at 0.02 ns, before the first clock edge. From
60 random initial states every test then passes on the RTL and on the
synthesized top, and the partition's bench as well. With the reset taken
off ``freq_q`` in a scratch copy, the same bench fails workload from all 60
states, so the bench still finds a flop that lacks its reset. After the
change sign-off's netlist simulations of the top pass (16 of 16 runs, run
top-tbfix-1), and the partition's bench (12 of 12), coverage, netlist
simulations (18 of 18) and mutants pass as well (run part-tbfix-1).

Own checks
----------

``make signoff-own`` ran every own script on this layout. The netlist
simulations pass: the scan shift through all 8 chains (3,237 or 3,238 flops
each), the four-state run, March C+ on all 24 macros from the TAP, the
equivalence of the final netlist with the RTL, and each failure test. The
layout checks fail on these figures, which ``signoff/pending`` lists:

.. code-block:: text

   fail: func slow setup slack -1.999 ns, total -148.759 ns, 623 endpoints
   fail: func fast hold slack -0.034 ns, total -0.120 ns, 12 endpoints
   fail: VDD prx_top: worst drop 15.37 mV at clkbuf_3_1_0__01902_, limit 13.50 mV (1.25%)
   fail: prx_top TopVia2: 212.2% of the LEF limit of 10 mA a cut, 21.2220 mA a cut
         (21.222 mA in 1 cuts) at 3123.67 1997.65 on VSS
   fail: prx_top free-area utilization 54.99%, target 60%, 58.5% to 61.5%
   fail: func slow clk_smp u_part0: clock pin at 1.006 ns, insertion 1.461 ns,
         registers -0.346 ns from the top's mean, at most 0.130

TopMetal2 spacing passes. Flat hold misses by 31 to 34 ps where the top's
timing on the partitions' views passes, so the views read the partition's
hold better than flat timing does. The single TopVia2 cut lies under the
north VSS tap at 80%; why the grid made only one cut there has not been
read yet.

Not run or not judged here: DRC's density rules, which sign-off leaves out,
and any ECO of the antennas, the slews or setup.

Mutants
-------

The top's mutants (top-tbfix-1) caught 27 of 30 drawn in the whole design
and 17 of 20 in control logic, over the bars of 85% and 70%. These survived
and have no test that kills them yet:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Note
   * - 4
     - ``prx_tap.sv:161``, ``!bist_request`` inverted in ``start_pending``
     - No run starts BIST from the TAP while a request is still held
   * - 17
     - ``prx_sram_1p64x64.sv:104``, the clear of ``bist_fail`` stuck at 0
     - Needs a clean BIST run after a failing one in the stuck-cell test
   * - 27
     - ``prx_bist_ctrl.sv:81``, ``busy_seen[1]`` inverted
     - Not analysed
   * - 96
     - ``prx_part_cfg.sv:70``, ``ready_seen_q`` stuck at 1
     - Not analysed
   * - 97
     - ``prx_track_pair.sv:53``, the arriving magnitude always taken for the upper member
     - Each partition holds its ``trk_`` outputs from one ``trk_valid`` to the next, so the
       arriving and the held magnitude of a member that is in agree, and no test at the
       ports can tell the mutant apart
   * - 105
     - ``prx_sram_2p256x32.sv:102``, ``bist_wen`` stuck at 0 in the read data path of macro 3
     - Not analysed
