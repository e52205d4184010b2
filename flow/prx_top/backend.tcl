# Top-level back-end settings

# Scan stitching
# Chain 2p + c runs through partition p's chain c, whose length the
# partition's final trace gives, and then through an equal share of the
# top's own flops. A hop longer than the given length gets a buffer.
set part_chains 2
set part_scan_report [setting_from_env PRX_PART_SCAN_REPORT build/prx_part/reports/11_final_scan.rpt]
set scan_search_tile 50.0
set scan_hop_buffer_length 100.0
set scan_balance_pct 10.0
set scan_port_buffer sg13g2_buf_2
set scan_enable_fanout 8
# Each chain ends on a flop of the clk_smp tree, whose clock the scan
# outputs' constraints name.
set scan_last_clock_root u_smp_clock_mux.u_cell

# Clock trees
# The kit's Liberty limits every output to a fanout of 8, clock nets too. The
# tree starts at tck and passes the shift-mode clock muxes. The result
# buffer's clock pins hang on the clk_smp register branch.
set clock_ports {clk_smp clk_sys tck}
set clock_names {clk_smp clk_sys tck}
set smp_clock_root u_smp_clock_mux.u_cell
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.1
set result_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
set macro_clock_buffer sg13g2_buf_4
set macro_leaf_lead 0.25
# A leaf further than this from an SRAM's clock pins widens the window of arrivals
set macro_leaf_reach 150.0
# Each partition's clock pin is delayed by buffers of this kind, each about
# the given delay at the slow corner, until the partition's registers reach
# the top's mean arrival; the partition's clock report gives their arrival.
set part_clock_report [setting_from_env PRX_PART_CLOCK_REPORT build/prx_part/reports/11_final_clocks.rpt]
set part_clock_buffer sg13g2_buf_2
set part_clock_step 0.12
set part_clock_buffers_max 8
set cts_setup_margin 0.05
# The repairs after the tree time these modes. bist times the paths of func.
set repair_modes {func shift}
# Hold is repaired with a margin, and wider into the SRAMs, whose hold times
# scale worse between the corners.
set hold_margin 0.03
set macro_hold_margin 0.1
set hold_uncertainty 0.05

# Global route
set antenna_diode sg13g2_antennanp
# A net that its partition-input diode takes over the fanout limit may be
# split. Release 1.2's layout passed the finish stage's fanout check without
# the split and is built as it was.
set diode_fanout_split 0
set groute_setup_margin 0.05
# The global route may be redone from scratch after the repairs, with a second
# round of them
set groute_fresh_reroute 0

# Detailed route
# The thread count is fixed, since the router's result depends on it.
set route_threads 8

# ECO
# The ECO repairs in this many rounds, each on the extraction of the last.
set eco_rounds 2
# Setup is repaired on the extracted routes where it misses this margin.
set eco_setup_margin 0.05
# Hold is repaired at the fast corner where it misses this margin.
set eco_hold_margin 0.03
set eco_shift_hold_margin 0.05
# A register whose setup misses gets up to this many clock delay buffers, each
# about the given delay at the slow and fast corners, where its own paths and
# hold leave room.
set skew_buffer sg13g2_buf_2
set skew_step_slow 0.12
set skew_step_fast 0.055
set skew_buffers_max 2
# The result macros' input slew limits in their fast and slow Liberty views,
# the share of each that the ECO keeps in hand, and the buffer it puts before
# a pin over it
set macro_slew_limit_fast 0.38
set macro_slew_limit_slow 0.5952
set macro_slew_margin 0.1
set macro_slew_buffer sg13g2_buf_4

# Finish
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules
# The rules hold one nominal model. The slow and fast files scale its
# capacitance by the spread of the kit's other rule sets, as in the partition.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Outline variant
# A variant's values stand over the back end's as well.
if {$outline_variant ne "frozen"} {
  source flow/prx_top/outline_$outline_variant.tcl
}
