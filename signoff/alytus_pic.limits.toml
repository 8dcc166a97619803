# Alytus-PIC: the specification's limits, for both revisions (base and final)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[timing]
max_delay_ns = 8.0                 # longest bound on a crossing or an asynchronous input

# Clocks by mode (first match binds)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695                  # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 16.276                 # 61.44 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "smp_clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# Port budgets by interface and mode
[[timing.port]]
name = ["smp_valid", "smp_data"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["desc_valid", "desc_data", "desc_ready"]
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = ["sym_valid", "sym_data", "sym_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip

# Throughput, from the workload run
[[goal]]
figure = "bench_sweep_cycles"      # longest sweep, fill and drain included
max = 1088

[[goal]]
figure = "bench_window_cycles"     # longest window at full capacity and three stages
max = 30666

# Outline, fixed at RTL freeze: core 2,640 x 1,753.92 um, 44% on the base netlist
[[goal]]
figure = "die_area_um2"
min = 4650000
max = 4670000
