# zt_pipe: the depth pipe partition, placed four times in zt_slice.
# Port budgets of this partition follow from the top's and are set in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 50000                  # twice the estimate of 25,000 instances

[limits]
ir_drop_pct = 1.0              # the pipe's share of the 3% static drop per rail; the top has 2%

[routing]
top_layer = "M6"               # partitions route on M1 to M6

[power.macro_mw]
fakeram7_128x64 = 3.0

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

# Outline frozen with the RTL: 172.96 x 80.19 um, cells and macros at 52% of the core
[[goal]]
figure = "die_area_um2"
max = 13870
