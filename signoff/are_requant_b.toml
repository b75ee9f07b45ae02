include = "signoff/are_requant_b.limits.toml"
design = "designs/are_requant_b.json"

[files]
synth = "build/are_requant_b/synth/are_requant.v"
def = "build/rev_b/are_requant/final.def"
gds = "build/rev_b/are_requant/final.gds"

# Revision B keeps revision A's outline and pins
[frozen]
start = "build/are_requant/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B changes only the rounding stage, inside revision A's outline, pins and pin order"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

# The top's bench also holds the FIFO memories of the top and the slices
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/are_requant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_requant.shift.sdc"]

# Partition budgets: a port keeps 35% of the core period inside the requantizer and the top's
# wires take 30%. The memory fabric ports reach the die pins across the top's east strip through
# one buffer, so they take the die's 450 ps and a top share of 100 ps.
[[timing.port]]
name = ["mem_in_valid", "mem_in_data", "mem_out_ready"]
modes = ["func"]
input_ns = [0.008, 0.55]

[[timing.port]]
name = ["mem_in_ready", "mem_out_valid", "mem_out_data"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["core_rst_n", "hdr_*"]
modes = ["func"]
input_pct = [2.21, 65.0]

[[timing.port]]
name = ["sum*_data"]
modes = ["func"]
input_pct = [4.18, 65.0]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func", "shift"]
input_pct = [4.4, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["sum*_data"]
modes = ["shift"]
input_ns = [0.038, 6.5]

[[timing.port]]
name = ["core_rst_n", "hdr_*"]
modes = ["shift"]
input_ns = [0.02, 3.0]

[[timing.port]]
name = ["mem_in_valid", "mem_in_data", "mem_out_ready"]
modes = ["shift"]
input_ns = [0.008, 3.1]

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
