# Kit views

# The flow reads the views of the sign-off: the OpenROAD platform's technology
# LEF, cell LEF and cell Liberty.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_tech_lef $platform/lef/sg13g2_tech.lef
set kit_cell_lef $platform/lef/sg13g2_stdcell.lef
set kit_cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Find a macro's LEF or slow Liberty
# Liberty comes from the PDK's SRAM folder first: the platform's copy of the
# 64x64 view gives A_DOUT a capacitance limit of 6.4e-14 pF, 64 fF written in
# farads, which stops OpenROAD's repair. The two LEF copies are the same.
proc kit_macro_view {master kind} {
  global platform
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  if {$kind eq "lef"} {
    set names [list $platform/lef/$master.lef $sram/lef/$master.lef]
  } else {
    set names [list $sram/lib/${master}_slow_1p08V_125C.lib $platform/lib/${master}_slow_1p08V_125C.lib]
  }
  foreach name $names {
    if {[file exists $name]} {
      return $name
    }
  }
  error "kit: no $kind view of $master"
}
