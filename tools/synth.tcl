# Synthesis of one level

lassign $argv level out rtl_dirs
if {$level ni {prx_part prx_top}} {
  error "synth.tcl: level must be prx_part or prx_top, not '$level'"
}
if {$rtl_dirs eq ""} {
  set rtl_dirs rtl
}
file mkdir $out

# Slow corner libraries, standard cells first so that they set the units
source flow/kit.tcl
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set libs [list $kit_cell_lib]
foreach macro $macros {
  lappend libs [kit_macro_view $macro lib]
}
read_liberty {*}$libs

# Technology and cell LEF, so that wires are estimated from the layers
set lefs [list $kit_tech_lef $kit_cell_lef]
foreach macro $macros {
  lappend lefs [kit_macro_view $macro lef]
}
read_lef {*}$lefs

# Cells kept out of the logic
# Scan flops are swapped in after the floorplan, and clock gates come only from
# the prx_clock_gate wrapper. dfrbp_2 is barred as in the kit's flow platform.
set_dont_use {
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_lgcp_1 sg13g2_dfrbp_2
}
set_dont_use -quiet sg13g2_IOPad*

# Registers as written, each holding the value of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count 4

# Sources, package first
# A file in a later folder of RTL_DIRS stands in for one of the same name.
set sources [dict create]
foreach dir $rtl_dirs {
  foreach path [glob -nocomplain $dir/*.sv] {
    dict set sources [file tail $path] $path
  }
}
set files [lsort [dict values $sources]]
set package [lsearch -inline $files */prx_pkg.sv]
set files [concat [list $package] [lsearch -all -inline -not $files */prx_pkg.sv]]
if {$level eq "prx_top"} {
  read_rtl -top prx_top -blackbox prx_part {*}$files
} else {
  read_rtl -top $level {*}$files
}

# Functional constraints, whose port budgets need the sign-off helper
set ::env(PRX_MODE) func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Count the sign-off's 5% late derate into paths between registers. Without
# it the partition's merge adders met the clock by 0.02 ns in the estimate and
# missed it by 0.175 ns at sign-off (run fix-1).
set_layout_estimate -figures {derate 0.05}
synthesize
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/synth.v
write_register_record $out/registers.tsv

# Count cells without buffers and ties
set counts [dict create]
set reading 0
foreach line [split [read [set file [open $out/cells.rpt]]] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+cells$} $line -> total]} {
    set reading 1
  } elseif {$reading && [regexp {^\s+(\d+)\s+[\d.]+\s+(\S+)$} $line -> number cell]} {
    dict set counts $cell $number
  }
}
close $file
if {![info exists total]} {
  error "synth.tcl: no cell total in $out/cells.rpt"
}
set buffers 0
set ties 0
set macro_count 0
dict for {cell number} $counts {
  if {[regexp {^sg13g2_buf_} $cell]} {
    incr buffers $number
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    incr ties $number
  } elseif {[regexp {^RM_IHPSG13_} $cell]} {
    incr macro_count $number
  }
}
set logic [expr {$total - $buffers - $ties}]
set count [open $out/cell_count.txt w]
puts $count "level $level"
puts $count "cells $total"
puts $count "buffers $buffers"
puts $count "ties $ties"
puts $count "macros $macro_count"
puts $count "cells_without_buffers_and_ties $logic"
close $count
puts "synth.tcl: $level has $logic cells without buffers and ties ($total in all, $macro_count macros)"
