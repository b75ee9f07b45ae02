include = "signoff/are_slice.limits.toml"
design = "designs/are_slice.json"

[files]
synth = "build/are_slice/synth/are_slice.v"
def = "build/are_slice/final.def"
gds = "build/are_slice/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.sv"]

# The top's bench also holds the requantizer's memories
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/are_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_slice.shift.sdc"]

# Partition budgets: a port keeps 35% of its clock's period inside the slice and the top's wires
# take 30%. Valid and data of each port come straight from the die pins, so they arrive after the
# die's 500 ps and the top's 300 ps.
[[timing.port]]
name = ["d2d*_valid", "d2d*_data"]
modes = ["func"]
input_ns = [0.005, 0.8]

[[timing.port]]
name = ["d2d*_accept", "d2d*_clear", "d2d*_rst_n"]
modes = ["func"]
input_pct = [3.0, 70.0]

[[timing.port]]
name = ["core_rst_n", "pop_*"]
modes = ["func"]
input_pct = [2.21, 70.0]

[[timing.port]]
name = ["sum_data"]
modes = ["func"]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "shift"]
input_pct = [9.9, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["d2d*_valid", "d2d*_data"]
modes = ["shift"]
input_ns = [0.005, 3.3]

[[timing.port]]
name = ["d2d*_accept", "d2d*_clear", "d2d*_rst_n"]
modes = ["shift"]
input_ns = [0.03, 3.0]

[[timing.port]]
name = ["core_rst_n", "pop_*"]
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# The spare cells (spare_*) have no [[allow]] entry. The structure check flags
# none of them, since their inputs are tied and their outputs open, and an
# entry that matches no finding fails.
