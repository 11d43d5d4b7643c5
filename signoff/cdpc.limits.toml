kind = "block"
kit = "asap7"
cells = 100000                    # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.6 # each delay-line SRAM at full load: 3 mW at 1.0 GHz, scaled to 1.2 GHz

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                 # 1.2 GHz grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# OUTLINE
# Ceiling for the 54% starting-utilization outline of the 1.2 GHz base with its spare cells:
# 10% above the 1.0 GHz die (core 101.8 x 142.6 um, die 15,051.5 um2).
[[goal]]
figure = "die_area_um2"
max = 16600

# POWER
# Full-load power at TT on the bench's sustained window, SRAMs included:
# 20% below release 2.1 (79.8 mW with the same bench and workload).
[[goal]]
figure = "power_mw"
max = 63.8
