# zt_slice: the depth-test slice, top level with four zt_pipe partitions.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the top's own estimate of 14,000 instances

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail; each pipe has 1%

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power.macro_mw]
fakeram_256x64 = 5.0
fakeram7_256x32 = 3.0

# Clocks
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, outside delay in the functional mode
[[timing.port]]
name = ["qin_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ntc_*", "xdr_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["cb_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench
[[goal]]
figure = "bench_quads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_reorder_share"
min = 0.125

[[goal]]
figure = "bench_notice_latency_cycles"
max = 8

# Outline frozen with the RTL: 799.31 x 160.38 um, four pipes in a row at 4.98:1
[[goal]]
figure = "die_area_um2"
max = 128200
