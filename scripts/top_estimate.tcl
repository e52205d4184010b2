# Netlist and estimated parasitics of the unrouted top

# The placed top's wires are estimated from placement, with the flow's layer
# values, and written as a SPEF beside a netlist written from the same DEF,
# so that their names agree. The router's own estimate leaves out about
# 2,800 nets of the top, among them every net that reaches a partition pin,
# so OpenROAD writes these files.
source flow/prx_top/settings.tcl
set def_file $::env(PRX_TOP_DEF)
set netlist_file $::env(PRX_TOP_NETLIST)
set spef_file $::env(PRX_TOP_SPEF)
set top_tree $::env(PRX_TOP_CLOCK_TREE)
foreach name [concat [list $def_file $tech_lef $cell_lef] $macro_lefs [dict get $corner_libs slow]] {
  if {![file isfile $name]} {
    error "top_estimate: $name is missing"
  }
}

# Read the layout and the slow corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}

# Estimate every net, clock nets too once the tree is built
set ::env(PRX_MODE) func
set ::clock_tree_built $top_tree
read_sdc $sdc_file
if {$top_tree} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $spef_file
write_verilog $netlist_file
puts "top_estimate: wrote $netlist_file and $spef_file from $def_file"
