# Deliberate fault for the flat timing check

# Raise the uncertainty of clk_smp far beyond the constraints' own, so that
# setup and hold both fail
set_clock_uncertainty -setup 3.0 [get_clocks clk_smp]
set_clock_uncertainty -hold 1.0 [get_clocks clk_smp]
