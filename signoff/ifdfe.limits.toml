kind = "block"
kit = "sky130hd"
# planned size: the requirements' size estimate of about 39,000 cells
cells = 39000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# stream and APB budgets, one figure per interface for both directions
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput and fixed latency
[[goal]]
figure = "bench_block_cycles"
max = 4096

[[goal]]
figure = "bench_latency_cycles"
max = 4096

[[goal]]
figure = "bench_decision_cycles"
max = 2

# outline fixed at RTL freeze: die 2,117.84 x 1,512.32 um at 46% utilization and 1.4:1
[[goal]]
figure = "die_area_um2"
min = 3202800
max = 3202900
