# Scan flop swap

set previous 3_grid
source flow/load.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable and the net that each scan input takes until the chains
# are stitched: the flop's own output, which loads it as the chain will.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/scan_exceptions.rpt w]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }

  # Leave out the listed flops, matched on the name without escapes
  set reason ""
  foreach {pattern because} $scan_exceptions {
    if {[regexp $pattern [string map {\\ {}} $name]]} {
      set reason $because
    }
  }
  if {$reason ne ""} {
    puts $report "$name\t$master_name\t$reason"
    incr kept
    continue
  }

  # Put the scan twin in its place under the same name
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}.swapped"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
close $report
puts "scan: $swapped flops swapped for scan flops, $kept kept as listed in scan_exceptions.rpt"

# Every listed exception must still name a flop
foreach {pattern because} $scan_exceptions {
  set found 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set found 1
    }
  }
  if {!$found} {
    error "scan: the exception $pattern names no flop"
  }
}

# Clock gates must be the kit's test-enabled gate, whose test enable scan_en
# opens through at most a few gates
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match sg13g2_*lgcp_* $master_name]} {
    continue
  }
  if {$master_name ne "sg13g2_slgcp_1"} {
    error "scan: clock gate [$inst getName] is $master_name, not sg13g2_slgcp_1"
  }
  set nets [list [[$inst findITerm SCE] getNet]]
  set found 0
  for {set depth 0} {$depth < 4 && !$found} {incr depth} {
    set inputs {}
    foreach net $nets {
      if {$net eq $scan_enable} {
        set found 1
      }
      set driver [$net getFirstOutput]
      if {$net eq "NULL" || $driver eq "NULL"} {
        continue
      }
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }
  if {!$found} {
    error "scan: the test enable of clock gate [$inst getName] does not come from scan_en"
  }
  incr gates
}
puts "scan: $gates clock gates, each with its test enable from scan_en"

global_connect
write_db $build/4_scan.odb
