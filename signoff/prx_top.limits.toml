# Landfall-PRX top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 40000                      # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # 1.25% of the 2% at 1.25 times peak power, taken at the workload's own power

[power]
corner = "slow_1p08V_125C"          # the targets' corner: 1.08 V, 125 C

[routing]
top_layer = "TopMetal1"            # top signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 carries power only

[timing]
max_delay_ns = 6.5104              # no bound on a crossing or asynchronous input beyond one clk_smp period

# Functional and BIST modes
[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "bist"]
period_ns = 6.5104                 # 153.6 MHz, set by the AFE sample timing
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_sys"]
modes = ["func", "bist"]
period_ns = 10.4167                # 96 MHz MCU fabric clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 40.0                   # 25 MHz test access port
uncertainty_ns = [0.05, 0.3]

# Scan shift runs every flop from tck
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# AFE lanes, south edge
[[timing.port]]
name = ["afe_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]

# Finger-touch scan bus, south in and north out
[[timing.port]]
name = ["ftb_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["ftb_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

# MCU link, east edge
[[timing.port]]
name = ["mcu_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Test ports, east edge, 30% of the tck period
[[timing.port]]
name = ["tap_*", "scan_*", "test_mode"]
modes = ["func", "bist"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Every port in scan shift, on tck
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Sustained peak workload of the top-level testbench
[[goal]]
figure = "bench_electrode_ksps"    # samples demodulated per electrode per second, in thousands; one lane a partition
min = 2400.0

# Outline at 60% of the top's free area as placed, about twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 7535000.0

[[goal]]
figure = "bench_tracking_latency_cycles"   # last window sample on any lane to the corrected word in every partition
max = 24

[[goal]]
figure = "bench_ftb_latency_cycles"        # finger-touch bus, port to port
min = 2
max = 2
