# Lane slice partition (are_slice, placed four times)
kind = "block"
kit = "asap7"
cells = 36000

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
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 4.0

# Outline at RTL freeze: 41.472 x 97.2 um, at the starting utilization of 53%
[[goal]]
figure = "die_area_um2"
max = 4031.2
