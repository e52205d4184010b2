# Top-level constraints

# The mode comes from PRX_MODE, or from the sign-off run's own mode name.
if {[info exists ::env(PRX_MODE)]} {
  set prx_mode $::env(PRX_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set prx_mode $::env(SIGNOFF_MODE)
} else {
  error "prx_top.sdc: set PRX_MODE to func, shift or bist"
}
if {$prx_mode ni {func shift bist}} {
  error "prx_top.sdc: unknown mode $prx_mode"
}

# Clocks
# In scan shift the clock muxes at the roots of the clk_smp and clk_sys trees
# select tck, so tck is the only clock and every tree runs at 40 ns.
set tck_period 40.0
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.3 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
if {$prx_mode ne "shift"} {
  set smp_period 6.5104
  create_clock -name clk_smp -period $smp_period [get_ports clk_smp]
  set_clock_uncertainty -setup 0.2 [get_clocks clk_smp]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_smp]

  set sys_period 10.4167
  create_clock -name clk_sys -period $sys_period [get_ports clk_sys]
  set_clock_uncertainty -setup 0.3 [get_clocks clk_sys]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]
}

# Test pins
if {$prx_mode eq "shift"} {
  # Shift and capture run with test_mode high, which selects tck at the clock
  # muxes and bypasses the reset synchronizers. scan_en stays free, so that
  # capture paths between the clk_smp and clk_sys trees, which in capture are
  # both clocked by tck, are timed for setup and hold like the shift paths.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Functional and BIST modes run with the scan chains off and the clock muxes
  # on clk_smp and clk_sys.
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
# In scan shift every port is on tck with 12 ns outside.
source /opt/signoff/sdc.tcl
if {$prx_mode eq "shift"} {
  set smp_outside [at_mean_arrival tck]
  set sys_outside $smp_outside
  set tck_outside $smp_outside
  set budget_afe 12.0
  set budget_ftb_in 12.0
  set budget_ftb_out 12.0
  set budget_mcu 12.0
} else {
  set smp_outside [at_mean_arrival clk_smp]
  set sys_outside [at_mean_arrival clk_sys]
  set tck_outside [at_mean_arrival tck]
  set budget_afe 2.9
  set budget_ftb_in 3.3
  set budget_ftb_out 3.5
  set budget_mcu 4.2
}
set budget_test 12.0

# AFE lanes, south edge
set afe_inputs [get_ports {afe_valid* afe_electrode* afe_sample*}]
set_input_delay {*}$smp_outside -max $budget_afe $afe_inputs
set_input_delay {*}$smp_outside -min 0.0 $afe_inputs

# Finger-touch bus, south in and north out
set_input_delay {*}$smp_outside -max $budget_ftb_in [get_ports ftb_in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports ftb_in*]
set_output_delay {*}$smp_outside -max $budget_ftb_out [get_ports ftb_out*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports ftb_out*]

# MCU link, east edge
set mcu_inputs [get_ports {mcu_rx_valid mcu_rx_data* mcu_tx_ready}]
set mcu_outputs [get_ports {mcu_rx_ready mcu_tx_valid mcu_tx_data*}]
set_input_delay {*}$sys_outside -max $budget_mcu $mcu_inputs
set_input_delay {*}$sys_outside -min 0.0 $mcu_inputs
set_output_delay {*}$sys_outside -max $budget_mcu $mcu_outputs
set_output_delay {*}$sys_outside -min 0.0 $mcu_outputs

# Test ports, east edge
set test_inputs [get_ports {tap_tms tap_tdi test_mode scan_en}]
set_input_delay {*}$tck_outside -max $budget_test $test_inputs
set_input_delay {*}$tck_outside -min 0.0 $test_inputs
set_output_delay {*}$tck_outside -max $budget_test [get_ports tap_tdo]
set_output_delay {*}$tck_outside -min 0.0 [get_ports tap_tdo]

# Scan chains, east edge
# Each chain starts in a partition and ends on a top flop of the clk_smp
# tree, so the scan ports are on clk_smp, which is tck in scan shift.
set_input_delay {*}$smp_outside -max $budget_test [get_ports scan_in*]
set_input_delay {*}$smp_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$smp_outside -max $budget_test [get_ports scan_out*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports scan_out*]
if {$prx_mode ne "shift"} {
  # Cut the paths from scan_in. With scan_en at 0 every chain flop takes its
  # functional input, so scan_in reaches no register. make proof-scan-ports
  # proves it on the final netlists.
  set_false_path -from [get_ports scan_in*]

  # Cut the paths to scan_out. It is the output of the last flop of its chain,
  # which changes in every cycle here, and the chip samples it only while
  # test_mode is 1 (Interface, "Ports of prx_top"), which shift times.
  set_false_path -to [get_ports scan_out*]
}

# Resets
set resets [get_ports {smp_rst_n sys_rst_n tap_trst_n}]
if {$prx_mode eq "shift"} {
  # With test_mode high each reset pin drives its registers directly, and the
  # tester moves it on tck like any other scan input.
  set_input_delay {*}$tck_outside -max $budget_test $resets
  set_input_delay {*}$tck_outside -min 0.0 $resets
} else {
  # Each reset is asserted asynchronously and released through its domain's
  # synchronizer. Its paths keep a bound of one clk_smp period from the pin,
  # and hold is not checked on an asynchronous input.
  set_max_delay 6.5104 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
}

# Crossings
if {$prx_mode ne "shift"} {
  # clk_smp, clk_sys and tck are asynchronous. Every path between two of them
  # ends in a synchronizer or a Gray-coded FIFO pointer, so each keeps a bound
  # of one clk_smp period, taken without the clock trees' latency, and hold
  # between unrelated edges is not checked.
  foreach {from to} {clk_smp clk_sys  clk_sys clk_smp  clk_smp tck  tck clk_smp  clk_sys tck  tck clk_sys} {
    set_max_delay 6.5104 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
