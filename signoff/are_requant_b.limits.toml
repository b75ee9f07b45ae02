# Requantizer partition, revision B (are_requant_b): the limits of revision A
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.9

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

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
macro_mw.fakeregfile_128x64 = 4.0

# Outline at RTL freeze: 186.624 x 95.58 um, at the starting utilization of 51%
[[goal]]
figure = "die_area_um2"
max = 17837.6
