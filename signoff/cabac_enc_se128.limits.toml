kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Every SE FIFO is a 128x64 register file in this derivative, so no 64x64 is listed.
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_sw_off"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "func_sw_off"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "se_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cx_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "qp_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bs_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "s_axi_*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 1.06]
output_ns = [0.0, 1.06]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_engine_bins_per_cycle"
min = 1.5

# Outline fixed at RTL freeze by the 53% starting utilization: die 182.088 x 133.650 um.
[[goal]]
figure = "die_area_um2"
min = 24335.0
max = 24337.0
