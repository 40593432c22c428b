# cgra_tile: the specification's targets for stepping A0 and its metal-only respin B0

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells were estimated; the frozen RTL
# synthesizes to about 75,600 with four columns, and the size check allows
# 1.5 times this setting
cells = 100000

[limits]
# static drop on each supply net, at the slow corner
ir_drop_pct = 3

[routing]
# signals on M1 to M7
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram7_256x32 = 1.5 }

# clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_noc"]
modes = ["func"]
period_ns = 0.9091
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift mode
[[timing.clock]]
name = ["clk_core", "clk_noc"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stream in (west) and stream out (east), on clk_noc
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload, from the testbench line 'FIGURE ops_per_cycle X'
[[goal]]
figure = "bench_ops_per_cycle"
min = 6.0

# outline, fixed at RTL freeze: a 5:1 strip at 50% starting utilization
# (408.24 x 82.08 um for the frozen RTL)
[[goal]]
figure = "die_area_um2"
min = 33400
max = 33600
