# Helmond-OCE three-lane derivative, top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 6000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["scan_clk_0", "scan_clk_1", "scan_clk_2"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# port budgets
[[timing.port]]
name = ["node_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["code_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "hresetn"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in", "scan_out", "scan_en", "test_mode"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: each lane one bin per cycle. All three lanes together at least 3 x 980 bins per
# 1000 core_clk cycles, from the first lane's first bin to the last lane's last bin of the
# workload run, whose three slices start together and hold equal bin counts within 1%
# (2.55 Gbins/s at 850 MHz less 2%)
[[goal]]
figure = "bench_lane_bins_per_kcycle"
min = 980

[[goal]]
figure = "bench_block_bins_per_kcycle"
min = 2940

# outline: a 1.4:1 rectangle, taller than wide, at 53% utilization over the standard cells of
# both levels and the 12 SRAMs, from the placed areas of the frozen RTL with three lanes
[[goal]]
figure = "die_area_um2"
min = 27900
max = 29250

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.38
max = 1.42
