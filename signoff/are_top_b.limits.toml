# Top level, revision B (are_top_b): the limits of revision A
kind = "block"
kit = "asap7"
cells = 20000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["d2d*_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Die-to-die ports
[[timing.port]]
name = ["d2d*_valid", "d2d*_data", "d2d*_scale", "d2d*_tag", "d2d*_type"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["d2d*_credit"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Ring link
[[timing.port]]
name = ["ring_valid", "ring_type", "ring_tag", "ring_scale", "ring_data"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ring_credit"]
modes = ["func"]
input_ns = [0.0, 0.45]

# Memory fabric
[[timing.port]]
name = ["mem_in_*", "mem_out_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Scan ports, 30% of the period of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 4.0

[[goal]]
figure = "bench_throughput_pct"
min = 99.5

# Outline at RTL freeze: 241.3 x 206.6 um, from the partitions' outlines and channels
[[goal]]
figure = "die_area_um2"
max = 49852.7
