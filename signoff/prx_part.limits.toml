# Landfall-PRX partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 52000                      # twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 0.6                  # 0.75% of the 2% at 1.25 times peak power, taken at the workload's own power

[power]
corner = "slow_1p08V_125C"          # the targets' corner: 1.08 V, 125 C

[routing]
top_layer = "Metal5"               # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1

[timing]
max_delay_ns = 6.5104              # no bound on a crossing or asynchronous input beyond one clk_smp period

# Functional and BIST modes run at speed
[[timing.clock]]
name = ["clk_smp"]
modes = ["func", "bist"]
period_ns = 6.5104                 # 153.6 MHz
uncertainty_ns = [0.05, 0.2]

# Scan shift runs every flop at the test clock rate
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.05, 0.3]

# Outline at 62% utilization as placed
[[goal]]
figure = "die_area_um2"
max = 1315000.0
