kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# PORTS
[[timing.port]]
name = ["core_clk", "mem_clk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["me_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["mc_*", "rw_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["sdram_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["cfg_clk_phase"]
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_mem_cycles_per_burst"
max = 10.0

[[goal]]
figure = "bench_me_hit_latency_cycles"
max = 7

# Rectangle of the second chip's slot, 1,300 um high, at the band's lower edge of 51%
[[goal]]
figure = "die_area_um2"
max = 3245000
