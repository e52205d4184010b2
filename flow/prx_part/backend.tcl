# Partition back-end settings

# Scan stitching
# Two chains of equal length, each along a Hilbert curve over its half of the
# partition, on a grid of 2^7 by 2^7 tiles. A hop longer than the given
# length gets a buffer at its start.
set scan_chains 2
set scan_curve_order 7
set scan_hop_buffer_length 100.0
set scan_balance_pct 10.0
set scan_port_buffer sg13g2_buf_2
set scan_enable_fanout 8

# Clock tree
# The kit's Liberty limits every output to a fanout of 8, clock nets too.
set clock_port clk_smp
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set macro_clock_pins {A_CLK A_BIST_CLK}
# Registers whose clocks are taken up the tree, earlier than the rest. None
# is listed since the merge controls have one copy for each adder: taking
# both controls two levels up failed once a leaf net had no room left.
set early_clock_registers {}
set early_clock_levels 2
set macro_clock_buffer sg13g2_buf_4
# Hold is repaired at the slow corner to a margin of 0.03 ns, and of 0.12 ns
# into the SRAMs, whose hold times (0.85 ns slow, 0.34 ns fast) scale worse
# between the corners than the cells that pad them. With 0.1 ns an address
# pin missed hold by 25 ps at the fast corner, and with 0.15 ns the padding
# crowded the channels and cost 0.4 ns of setup.
set hold_margin 0.03
set macro_hold_margin 0.12
set hold_uncertainty 0.05
# The slow corner's extracted wires carry 12% more capacitance than the
# placement's estimates, which the setup repairs keep in hand.
set cts_setup_margin 0.2
# Port registers stay within 2% of the period of the mean arrival, the
# tighter reading of the bar, and the macros within the bar for a level with
# macros, 500 ps.
set port_register_spread 0.130
set macro_register_spread 0.5

# Global route
# Metal2 and Metal3 keep room for pin access and the SRAM pin edges.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
# Setup is repaired on the global routes only where it misses this margin.
# A repair to 0.25 ns, which the 0.17 to 0.21 ns between this estimate and
# the slow corner's extraction would ask for, was taken back by the repair
# itself and left the extracted slack 0.14 ns lower.
set groute_setup_margin 0.15

# Detailed route
# The thread count is fixed, since the router's result depends on it.
set route_threads 8

# Finish
# Plain fill only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules
# The rules hold one nominal model. The slow and fast files scale its
# capacitance by the spread of the kit's other rule sets.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Hold ECO
# The stages up to detailed routing repair hold at the slow corner only, so
# the routed layout gets one more repair at the fast corner to this margin.
set eco_hold_margin 0.025
# The router also moves the wires beside the nets it takes anew. In a trial
# with 323 new and resized cells, slow setup moved by 2 ps.
set eco_setup_tolerance 0.003
# Setup is repaired on the routed layout by sizing logic and buffering, the
# registers kept, in up to eco_rounds rounds, to this margin at the slow
# corner of the ECO's own extraction, which reads about 0.1 ns below the
# finish stage's (-0.073 against +0.031 ns on release-10, -0.220 against
# -0.128 ns on the trial of release 2.2). The misses there start at the SRAM
# wrappers' read-data registers, a size-1 flop driving 0.107 pF.
set eco_setup_margin 0.02
set eco_rounds 3
