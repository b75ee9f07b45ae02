include = ["signoff/are_top_b.limits.toml", "signoff/are_top.sources.toml"]
design = "designs/are_top_b.json"

[files]
synth = "build/are_top/synth/are_top.v"
def = "build/rev_b/are_top/final.def"
gds = "build/rev_b/are_top/final.gds"

# Revision B is an ECO on revision A's routed top, which takes in the new
# requantizer's views and keeps its own logic, outline and pins
[frozen]
start = "build/are_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the top's RTL is the same in both revisions, and only hold and setup repair may change its cells"

# Kit macros, at this level and inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["build/rev_b/tb/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev_b/tb/macro/fakeregfile_128x64.sv"]

# Partitions, hardened from their own builds
[[macro]]
name = "are_slice"
report = "build/signoff/are_slice/report.json"
lef = "build/are_slice/abstract/are_slice.lef"
gds = "build/are_slice/final.gds"
lib = { slow = "build/are_slice/abstract/are_slice_slow.lib", typical = "build/are_slice/abstract/are_slice_typical.lib", fast = "build/are_slice/abstract/are_slice_fast.lib" }

[[macro]]
name = "are_requant"
lef = "build/rev_b/are_requant/abstract/are_requant.lef"
gds = "build/rev_b/are_requant/final.gds"
lib = { slow = "build/rev_b/are_requant/abstract/are_requant_slow.lib", typical = "build/rev_b/are_requant/abstract/are_requant_typical.lib", fast = "build/rev_b/are_requant/abstract/are_requant_fast.lib" }
report = "build/signoff/are_requant_b/report.json"

[[mode]]
name = "func"
sdc = ["constraints/are_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/are_top.shift.sdc"]

# Gray pointers of the header and egress FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.write_gray", "u_header*.pop_gray", "u_egress.write_gray", "u_egress.release_gray",
        "u_egress.read_gray"]
reason = "each pointer is Gray coded and changes by at most one step per edge of its own clock"

# Link restart handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.u_link.up", "u_rx*.u_link.echo", "u_header*.u_link.ready", "u_egress.u_core_link.ready",
        "u_egress.u_ring_link.up", "u_egress.u_ring_link.echo", "u_core_reset.own_stage2",
        "u_port*_reset.own_stage2", "u_ring_reset.own_stage2"]
reason = "levels of the restart handshake, each held until the other side has answered through its own synchronizer"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "d2d0_rst_n", "d2d1_rst_n", "d2d2_rst_n", "d2d3_rst_n", "ring_rst_n"]
reason = "each reset pin is asserted asynchronously and released through its own reset synchronizer"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# The spare cells (spare_*) have no [[allow]] entry. The structure check flags
# none of them, since their inputs are tied and their outputs open, and an
# entry that matches no finding fails.
