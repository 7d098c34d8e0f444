# Gafftopsail-SRA sign-off limits
kind = "block"
kit = "asap7"
cells = 172000                 # twice the planned 86,000, a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.6

# Clocks by mode
[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Port budgets by edge
[[timing.port]]
name = "s_live_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_ref_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_psum_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_psum_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Turnaround and throughput
[[goal]]
figure = "bench_turnaround_cycles"
max = 37

[[goal]]
figure = "strip_cycles_over_plan"
value = "bench_strip_cycles - 1024 / bench_lane_groups - 38"
max = 0

[[goal]]
figure = "ascans_per_us"
value = "16000 / (bench_strip_cycles * period_ns)"
min = 20

# Outline and turnaround fixed at RTL freeze
# The bounding box of the L that 63% utilization gives on the frozen netlist (245.916 by 204.930 um)
[[goal]]
figure = "die_area_um2"
min = 50395
max = 50396

[[goal]]
figure = "turnaround_at_freeze"
value = "bench_turnaround_cycles"
min = 23
max = 23
