# Standard-cell area by kind

# Read one stage's database, named by PRX_AREA_DB, and count its standard
# cells without fill by kind of master
read_db $::env(PRX_AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kinds {flops buffers ties diodes logic all}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} $name]} {
    continue
  }
  if {[regexp {^sg13g2_s?d[fl]} $name]} {
    set kind flops
  } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $name]} {
    set kind buffers
  } elseif {[regexp {^sg13g2_tie} $name]} {
    set kind ties
  } elseif {[regexp {antenna} $name]} {
    set kind diodes
  } else {
    set kind logic
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach bin [list $kind all] {
    incr count($bin)
    set area($bin) [expr {$area($bin) + $cell_area}]
  }
}

# report each kind
foreach kind $kinds {
  puts [format "area: %-8s %6d cells %10.0f um2" $kind $count($kind) $area($kind)]
}
