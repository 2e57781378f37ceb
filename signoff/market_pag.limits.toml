# Market-PAG, the specification's limits for the one flat level

kind = "block"
kit = "asap7"

# planned size 50,000 placed cells; ceiling at twice the estimate
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.0

# functional clock, SS 0.63 V 100 C is the kit's slow corner
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# point stream, DMA alongside; its ready takes the stream's budget
[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# voxel stream, NPU front end across the die
[[timing.port]]
name = ["vx_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# camera-to-NPU pass-through bus
[[timing.port]]
name = ["cam_npu_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["cam_npu_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

# clock pin
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# sustained run: rate at W = 8, and the pass-through latency
[[goal]]
figure = "bench_points_per_cycle"
min = 1.0

[[goal]]
figure = "bench_passthrough_latency_cycles"
min = 2
max = 2

# rectangular outline, aspect 1:1 to 1.3:1
[[goal]]
figure = "outline_aspect"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
min = 1.0
max = 1.3

# outline at RTL freeze: 190.134 x 159.300 um, the die that the 46%
# starting utilization gives for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 30300
