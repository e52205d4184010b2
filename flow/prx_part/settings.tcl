# Partition flow settings

# Libraries
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist}

# Floorplan
# The core holds the netlist with its flops counted as scan flops, macros
# included, at the specification's 62%. The height over width follows from a
# top die twice as wide as tall with four partitions in a row.
set site_name CoreSite
set utilization 0.62
set aspect 1.60
# Core frozen at RTL freeze (die 907.68 x 1447.74 um). The netlist of
# release 2.1 derives a core 1.92 um wider, which moved the top's outline and
# missed the partition's die-area goal (run release-8).
set frozen_core {898.08 1440.18}
set core_margin_x 4.80
set core_margin_y 3.78
set band_min 100.0

# Pins
set pin_hor_layers {Metal3 Metal5}
set pin_ver_layers {Metal2 Metal4}

# Routing
set signal_layers Metal1-Metal5

# Macros
# Macros stand west to east in this order. The first four form two pairs whose
# pin edges face a shared channel, and the last stands alone with its pins to
# the east band. The baseline pair stands west of the accumulators, which the
# read-modify-write reads and writes together.
set macro_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_count 5
set macro_order {
  {g_base\[0\]} {g_base\[1\]} {g_acc\[0\]} {g_acc\[1\]} {g_acc\[2\]}
}
set channel_max 40.0
set channel_min 20.0
set back_gap_min 10.0
# Cell rows stop 2.5 um short of a column. At 2.0 um the well of the last
# cell came 1.67 um from the macro's well, under the kit's NW.b1 (1.8 um).
set macro_halo_x 2.5
set macro_halo_y 4.0

# Grid
# A VDD and a VSS strap repeat every 36 um, the VSS strap 6.65 um east of
# its VDD strap. With the macro columns set on this pattern, every column has
# a VDD strap over its VDDARRAY! pins, one over its VDD! pins and at least one
# VSS strap, and no strap stands over a macro edge or its halo. Straps of
# 4.4 um keep 0.6 um of that clearance at the east edge of an R270 column,
# and the top's drop needs their width, since they carry the partition row's
# vertical current.
set rail_width 0.44
set strap_width 4.40
set strap_pitch 36.0
set strap_spacing 2.25
set strap_offset 10.0

# Scan
# A synchronizer's first stage samples an asynchronous signal and is kept out
# of the chains, so that no chain shifts through it.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_exceptions {
  {^u_reset_sync\.stage\[0\]} "first stage of the reset synchronizer, whose reset pin is the asynchronous smp_rst_n"
}

# Placement
# A macro's read data leaves only about 0.6 ns after its clock-to-output, so
# each register that captures it is placed beside its pin.
set place_density 0.70
set capture_pins A_DOUT*
