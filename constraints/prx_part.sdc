# Partition constraints

# The mode comes from PRX_MODE, or from the sign-off run's own mode name.
if {[info exists ::env(PRX_MODE)]} {
  set prx_mode $::env(PRX_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set prx_mode $::env(SIGNOFF_MODE)
} else {
  error "prx_part.sdc: set PRX_MODE to func, shift or bist"
}
if {$prx_mode ni {func shift bist}} {
  error "prx_part.sdc: unknown mode $prx_mode"
}

# Clock
# In scan shift the top's clock mux drives tck into this pin, so the one tree
# runs at the test clock rate.
if {$prx_mode eq "shift"} {
  set period 40.0
  create_clock -name tck -period $period [get_ports clk_smp]
  set_clock_uncertainty -setup 0.3 [get_clocks tck]
  set_clock_uncertainty -hold 0.05 [get_clocks tck]
  set clock tck
} else {
  set period 6.5104
  create_clock -name clk_smp -period $period [get_ports clk_smp]
  set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]
  set clock clk_smp
}

# Test pins
if {$prx_mode eq "shift"} {
  # Scan shift and capture run with test_mode high, which bypasses the reset
  # synchronizer. scan_en stays free so that shift and capture paths are both
  # timed on tck.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST modes run with the scan chains off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Port electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at this level's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# Shares of the period outside the partition, derived in Constraints,
# "Partition port budgets". In shift mode every port takes 40% of tck.
if {$prx_mode eq "shift"} {
  set share_afe 0.40
  set share_osc 0.40
  set share_cfg 0.40
  set share_report 0.40
  set share_test 0.40
} else {
  set share_afe 0.52
  set share_osc 0.20
  set share_cfg 0.60
  set share_report 0.50
  set share_test 0.60
}

# AFE lanes, south edge
set afe_inputs [get_ports {afe_valid* afe_electrode* afe_sample*}]
set_input_delay {*}$outside -max [expr {$share_afe * $period}] $afe_inputs
set_input_delay {*}$outside -min 0.0 $afe_inputs

# Oscillator words from the top's repeater register
set osc_inputs [get_ports {osc_freq* osc_phase* osc_load_frame osc_load_freq*}]
set_input_delay {*}$outside -max [expr {$share_osc * $period}] $osc_inputs
set_input_delay {*}$outside -min 0.0 $osc_inputs

# Configuration bus and BIST control, to and from the top's east end
set control_inputs [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata* bist_start}]
set_input_delay {*}$outside -max [expr {$share_cfg * $period}] $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set control_outputs [get_ports {cfg_ready cfg_rvalid cfg_rdata* bist_busy bist_done bist_fail*}]
set_output_delay {*}$outside -max [expr {$share_cfg * $period}] $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Tracked vectors and window report, to the top's input registers
set report_outputs [get_ports {trk_* rpt_*}]
set_output_delay {*}$outside -max [expr {$share_report * $period}] $report_outputs
set_output_delay {*}$outside -min 0.0 $report_outputs

# Scan chains
set scan_inputs [get_ports scan_in*]
if {$prx_mode eq "shift"} {
  set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay {*}$outside -max [expr {$share_test * $period}] $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {$share_test * $period}] $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Reset
if {$prx_mode eq "shift"} {
  # With test_mode high the pin drives every register's reset, and the tester
  # moves it on tck like any other scan input.
  set_input_delay {*}$outside -max [expr {$share_test * $period}] [get_ports smp_rst_n]
  set_input_delay {*}$outside -min 0.0 [get_ports smp_rst_n]
} else {
  # The reset is asserted asynchronously and released through the partition's
  # own synchronizer. Its recovery path keeps a bound of one clk_smp period
  # from the pin, and hold is not checked on an asynchronous input.
  set_max_delay 6.5104 -ignore_clock_latency -from [get_ports smp_rst_n]
  set_false_path -hold -from [get_ports smp_rst_n]
}
