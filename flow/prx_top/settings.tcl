# Top-level layout settings

# Inputs and outputs
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set build_dir [setting_from_env PRX_BUILD build/prx_top]
set netlist [setting_from_env PRX_NETLIST $build_dir/synth/synth.v]
set sdc_file [setting_from_env PRX_SDC constraints/prx_top.sdc]
set abstract_dir [setting_from_env PRX_PART_ABSTRACT build/prx_part/abstract]
file mkdir $build_dir/reports

# Kit views
# The technology and cell views are the sign-off's, from flow/kit.tcl, so that
# sign-off reads the top's DEF back with the vias that it was written with.
# Placement runs at the slow corner.
source flow/kit.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_tech_lef
set cell_lef $kit_cell_lef
set result_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [list $result_master]
set part_master prx_part
set macro_lefs [list [kit_macro_view $result_master lef] $abstract_dir/$part_master.lef]
# The common stages read the partition's slow view beside the kit's.
set block_libs [list $abstract_dir/${part_master}_slow.lib]
set corner slow
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $kit/sg13g2_sram/lib/${result_master}_slow_1p08V_125C.lib \
             $abstract_dir/${part_master}_slow.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $kit/sg13g2_sram/lib/${result_master}_fast_1p32V_m55C.lib \
             $abstract_dir/${part_master}_fast.lib]]
set dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Floorplan
# The outline holds the partitions and 60% of the top's free area (the core
# less the partitions), with the top's own SRAMs counted as used area.
set site CoreSite
set row_height 3.78
set site_width 0.48
set free_utilization 0.60
# Port buffers and placement repair add this share to the synthesized area
# (8 and 12% on the trial netlists).
set placement_growth 1.10
set aspect_ratio 2.0
# Edge bands of 8 rows, so that the core and the partitions start on a row.
set band 30.24
set channel 38.4
# The die as {width height} in um, frozen at RTL freeze (specification, "RTL
# freeze"); empty derives it from the netlist for 60% of the free area, which
# did not route.
set outline {3907.20 2003.40}
# The die follows the aspect ratio, or with partition_row the partition row and
# the final cell area. Each side margin holds a strap pair beside the
# partition row unless side_straps is 0.
set outline_method aspect
set side_straps 1
# With partition_row: the cell area that the final layout holds, in um2, and
# the die-area goal that lowers a derived height to it (empty for none)
set final_cell_area ""
set die_area_max ""

# Macros
# With row, the result buffer stands along the north edge, two macros on each
# side of the central gap, pins facing south. With stacks, it stands in two
# stacks of two at the strip's ends, and the lower macro of a stack is
# mirrored so that both face the gap between them with their pins; the east
# stack leaves room for the pins and the link logic. On the smaller outlines
# the row overflowed by 40,000 to 62,000 tracks, and the stacks by 238 to
# 2,117 after the tree (run records "Top outline at 60%" and "Top outline,
# fourth attempt").
set result_arrangement row
set result_stack_gap 45.36
set lower_orientation MX
set result_east_space 150.0
set result_west_space 0.0
# ftb_out pins stand within this width around the centre of the north edge
set result_gap 300.0
set result_pair_space 20.0
# The partitions stand this many rows above the south band. The rows under
# them hold the buffers of the south pins, since the channels have no rows.
set south_rows 4
# Rows stop this far from a macro. The side halo is wider than half a channel,
# so the channels keep no rows.
set halo_x 20.0
set halo_y 3.5
# No cell stands this close to the result buffer's pin edge.
set result_pin_keep_out 10.0
# The strip keeps at least this many rows under the result buffer.
set strip_rows_min 12

# Pins
set edge_layers_vertical {Metal2 Metal4}
set edge_layers_horizontal {Metal3 Metal5}
set clock_pin clk_smp

# Routing layers
# The strip carries every bus between the partitions and the loop logic
# along its length, so the layers keep their tracks for it and only Metal2
# keeps room for pin access. With 0.1 on Metal3, Metal4 and TopMetal1 and
# 0.05 on Metal5, the global route after the tree overflowed by 7,500
# tracks around the east stack, and by 1,035 without. Placement reads the
# same capacity for its routability.
set signal_layers Metal1-TopMetal1
set layer_adjustments {Metal2 0.15}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
# TopMetal1 pairs on the strip, repeated 16 times per partition pitch and set
# half a pitch off the channels, so that none lands in a channel.
set strap1_width 6.0
set strap1_spacing 2.0
set strap1_per_part 16
# One wide TopMetal1 pair in each channel and in each side margin.
set channel_strap_width 14.0
set channel_strap_spacing 2.4
set side_margin [expr {$halo_x + 2 * $channel_strap_width + $channel_strap_spacing}]
# TopMetal2 straps wider than 5 um keep 5 um apart (TM2.bR).
set strap2_width 24.0
set strap2_pitch 60.0
set trunk_width 11.5
set trunk_spacing 5.0
set trunk_offset [expr {$band - 2 * $trunk_width - $trunk_spacing}]
# Metal5 stripes over the result buffer. At 1.6 um the one beside the north
# VDD tap at 80% carried 72.8% of the LEF's current limit at 1.25 times peak
# power (run top-route-7), and 57.6% at 2.0 um on a placement.
set result_strap_width 2.0
set result_strap_pitch 20.0

# Supply taps
# Each site holds a VDD and a VSS tap, VDD to the west, at the given fractions
# of the north and south edges. The outer trunk is VSS on both edges, and it
# is broken by trunk_spacing on each side of a VDD stub.
set tap_fractions {0.2 0.5 0.8}
set tap_width 20.0
set tap_offset 20.0
# A TopMetal1 bridge joins the two pieces of the outer trunk at each break,
# reaching this far onto each piece.
set bridge_reach 10.0

# Scan
# Plain flops become these scan flops, and the outline counts them so. A
# synchronizer's first stage samples an asynchronous signal, and the TAP must
# keep working on tck while the chains shift, so both stay plain flops.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_exceptions {
  {(^|\.)u_[a-z_]*(sync|reset_in_[a-z]+)\.stage\[0\]} "first stage of a synchronizer, which samples an asynchronous signal"
  {^u_tap\.} "test access port, which runs on tck while the chains shift"
}

# Placement
set place_threads 8
set place_density 0.70
# Seed of the placer's draw; empty keeps its default
set place_seed ""
# Free sites on each side of every cell, from global placement on. Without
# them the detailed route of the first top with the estimate hook stalled at
# 21 to 28 violations between neighbouring nets in the CORDICs' cluster
# under the west result macros (run record "Top timing on the trial outline").
set cell_padding 1
set case_ports {scan_en test_mode}
set case_port_buffer sg13g2_buf_4
# The finger-touch bus's first stage stands in the strip above the channel
# that its bit crosses, and its second stage in the central gap by its pins.
set ftb_first_stage {^u_ftb_pipe\.stage_south\[(\d+)\]}
set ftb_second_stage {^u_ftb_pipe\.stage_north\[(\d+)\]}
set ftb_first_fence {160.0 60.0}
set ftb_second_fence {200.0 80.0}
# Each partition's oscillator repeater is fenced over that partition's osc_
# pins at this density.
set repeater_cells {^u_core\.g_part\[(\d+)\]\.u_repeater\.}
# Each tie cell stands this far from its one load
set tie_separation 1.0
# Loads of a tie cell, and the span in um that they may cover; 1 gives each
# load a tie of its own
set tie_fanout 1
set tie_span 80.0
# Each partition's tracking port over its trk_ pins
set port_cells {^u_core\.g_input\[(\d+)\]\.u_port\.}
set fence_density 0.3
# The SRAM wrappers of a stack may be fenced into its gap
set result_wrapper_cells {^u_core\.g_macro\[(\d+)\]\.u_sram\.}
set result_wrapper_fence 0
# The clk_smp reset synchronizer stands at the middle of the die, this far
# into the strip, so that its release tree reaches both ends.
set reset_sync_cells {^u_smp_reset_sync\.stage\[}
set reset_sync_height 60.0
set reset_tree_fanout 8
set reset_tree_buffer sg13g2_buf_8
# Slew and load repairs on the placement keep these shares of each limit in
# hand, in percent (flow/prx_top/electrical.tcl).
set place_slew_margin 20
set place_cap_margin 20

# Clock tree
# The SRAMs' clock buffers may hang on the nets that drive leaf buffers, not
# only on the leaves.
set macro_hang_on_branches 0

# Picture
set picture_width 640

# Outline variant
# The values above are release 1.2's frozen outline. Another variant, such as
# release 2.0's narrow outline, the default, sets its own values last.
set outline_variant [setting_from_env PRX_TOP_OUTLINE narrow]
if {$outline_variant ne "frozen"} {
  source flow/prx_top/outline_$outline_variant.tcl
}
