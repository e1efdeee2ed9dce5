kind = "block"
kit = "asap7"
cells = 106000

[limits]
ir_drop_pct = 2.4

[timing]
# crossings and asynchronous inputs are bounded by one period of the core clock
max_delay_ns = 0.833

# core clock of the 1.2 GHz grade, that of HBM3E at 9.6 Gb/s a pin and eight bits a
# cycle (the 1.0 GHz grade of 8.0 Gb/s parts is release 1.3)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["fill_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["clk", "pclk", "scan_clk*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["fill_*", "res_*"]
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"

[power]
corner = "SS"

[[goal]]
figure = "lane_site_cycles"
value = "bench_site_cycles * bench_lanes"
max = 1728

# outline at 53% utilization of the frozen design, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 59200

# the standard cells' power at the func peak, macros aside: the budget of 17.6 mW
# (release 1.3's 14.7 mW at 1.0 GHz scaled to 1.2 GHz, the same energy a site) less
# 0.47 mW, the spread of three layouts of one function at 1.2 GHz, so that a rebuild
# keeps the budget
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 17.1
