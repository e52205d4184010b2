# Scan ports outside shift

# Read the arguments after "--"
array set option {-cells {} -macro {} -netlist {} -top prx_top -chains 0 -tie {} -report {}}
foreach {key value} $argv {
  if {![info exists option($key)]} {
    error "scan_port_exceptions: unknown argument $key"
  }
  if {$key in {-macro -netlist}} {
    lappend option($key) $value
  } else {
    set option($key) $value
  }
}
foreach key {-cells -netlist -report} {
  if {$option($key) eq ""} {
    error "scan_port_exceptions: $key is missing"
  }
}
if {![string is integer -strict $option(-chains)] || $option(-chains) < 1} {
  error "scan_port_exceptions: -chains must give the number of chains"
}
foreach file [concat $option(-cells) $option(-macro) $option(-netlist)] {
  if {![file readable $file]} {
    error "scan_port_exceptions: cannot read $file"
  }
}
set stem [file rootname $option(-report)]
set report [open $option(-report) w]
set failures {}

proc note {text} {
  puts "scan_port_exceptions: $text"
  puts $::report $text
  flush $::report
}

proc stop {text} {
  note "SCAN PORTS FAIL: $text"
  close $::report
  error "scan_port_exceptions: $text"
}

# count the objects of a selection
proc count_of {selection} {
  set file $::stem.count
  yosys tee -q -o $file select -count {*}$selection
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(\d+) objects} $text -> count]} {
    stop "no count for selection $selection"
  }
  return $count
}

# list the objects of a selection, registers by their instance names
proc list_of {selection file} {
  yosys tee -q -o $file select -list {*}$selection
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    regsub "^$::option(-top)/" $name {} name
    if {[regexp {^\$flatten(.*)\.\$auto\$} $name -> instance]} {
      set name "[string map {\\ {}} $instance] (register)"
    } else {
      set name [string map {\\ {}} $name]
    }
    lappend names $name
  }
  close $channel
  return [lsort $names]
}

# print up to twenty names of a list
proc show {names file} {
  foreach name [lrange $names 0 19] {
    note "  $name"
  }
  if {[llength $names] > 20} {
    note "  and [expr {[llength $names] - 20}] more, listed in $file"
  }
}

# Read the cells as logic
# The clock gates are described by a state table, which the cell reader
# cannot model, so they are read as black boxes. Their pins then end a cone
# like those of a register.
note "cells from $option(-cells)"
yosys read_liberty -ignore_miss_func $option(-cells)
yosys read_liberty -lib -nooverwrite $option(-cells)

# Read the macros as black boxes
foreach file $option(-macro) {
  note "macro from $file"
  yosys read_liberty -lib $file
}

# Read and flatten the netlists
foreach file $option(-netlist) {
  note "netlist $file"
  yosys read_verilog -noblackbox $file
}
yosys hierarchy -check -top $option(-top)
yosys flatten
yosys opt_clean -purge

# Check the ports
foreach port [concat scan_in $option(-tie)] {
  if {[count_of [list i:$port]] != 1} {
    stop "$option(-top) has no input $port"
  }
}
if {[count_of {o:scan_out}] != 1} {
  stop "$option(-top) has no output scan_out"
}

# Keep every register
# The registers are kept even where nothing reads them, so that one which
# scan_in reaches is listed and not swept away unseen.
yosys setattr -set keep 1 t:\$_DFF*
set registers [count_of {t:$_DFF*}]
note "flattened: $registers registers, [count_of {t:RM_IHPSG13*}] macros, [count_of {t:sg13g2_*lgcp*}] clock gates"
if {$registers == 0} {
  stop "the netlists hold no register"
}

# Tie the test pins
if {$option(-tie) eq ""} {
  note "no port tied"
}
foreach port $option(-tie) {
  note "$port tied to 0"
  yosys delete -input w:$port
  yosys connect -set $port 1'b0
}

# Propagate the constants
# Registers are neither merged nor removed, so a cone can only grow.
yosys opt -fast -noff -purge
yosys tee -q -o $stem.stat stat
if {[count_of {t:$_DFF*}] != $registers} {
  stop "constant propagation removed registers"
}

# Trace the cone of scan_in
# The combinational cone stops at every register, clock gate and macro, and
# at the output ports.
yosys select -set scan_in_cone w:scan_in %coe*
set reached [count_of {@scan_in_cone w:scan_in %d}]
set sinks [list_of {@scan_in_cone @scan_in_cone %co1 %u c:* %i @scan_in_cone c:* %i %d} $stem.scan_in_sinks]
set outputs [list_of {@scan_in_cone o:* %i w:scan_in %d} $stem.scan_in_outputs]
note "scan_in: $reached objects in its cone beside the port"
note "scan_in: [llength $sinks] registers, clock gates or macros reached"
show $sinks $stem.scan_in_sinks
note "scan_in: [llength $outputs] output ports reached"
show $outputs $stem.scan_in_outputs
if {$reached == 0} {
  note "SCAN_IN ISOLATED: no register, clock gate, macro or output depends on scan_in"
} else {
  lappend failures "scan_in reaches [llength $sinks] registers, clock gates or macros and [llength $outputs] outputs"
}

# Trace the cone of scan_out
# Each bit must come from a register of its own through buffers and
# inverters alone, and no input port may reach it.
yosys select -set scan_out_cone w:scan_out %cie*
set sources [list_of {@scan_out_cone %ci1 c:* %i @scan_out_cone c:* %i %d} $stem.scan_out_sources]
set others [list_of {@scan_out_cone %ci1 c:* %i @scan_out_cone c:* %i %d t:$_DFF* %d} $stem.scan_out_others]
set logic [list_of {@scan_out_cone c:* %i t:$_BUF_ t:$_NOT_ %u %d} $stem.scan_out_logic]
set inputs [list_of {@scan_out_cone i:* %i} $stem.scan_out_inputs]
note "scan_out: [llength $sources] sources for $option(-chains) chains"
show $sources $stem.scan_out_sources
note "scan_out: [llength $others] sources that are not registers"
show $others $stem.scan_out_others
note "scan_out: [llength $logic] gates other than buffers and inverters"
show $logic $stem.scan_out_logic
note "scan_out: [llength $inputs] input ports reached"
show $inputs $stem.scan_out_inputs
if {[llength $sources] == $option(-chains) && [llength $others] == 0 && [llength $logic] == 0 && [llength $inputs] == 0} {
  note "SCAN_OUT FROM REGISTERS: each bit is the output of one register of its own"
} else {
  lappend failures "scan_out has [llength $sources] sources, [llength $others] not registers, [llength $logic] gates and [llength $inputs] input ports"
}

# Report the verdict
if {[llength $failures] > 0} {
  stop [join $failures "; "]
}
note "SCAN PORTS PASS"
close $report
