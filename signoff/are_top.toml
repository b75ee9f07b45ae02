include = ["signoff/are_top.limits.toml", "signoff/are_top.sources.toml"]
design = "design.json"

[files]
synth = "build/are_top/synth/are_top.v"
def = "build/are_top/final.def"
gds = "build/are_top/final.gds"

# Kit macros, at this level and inside the partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro/fakeregfile_128x64.sv"]

# Partitions, hardened from their own builds
[[macro]]
name = "are_slice"
lef = "build/are_slice/abstract/are_slice.lef"
gds = "build/are_slice/final.gds"
lib = { slow = "build/are_slice/abstract/are_slice_slow.lib", typical = "build/are_slice/abstract/are_slice_typical.lib", fast = "build/are_slice/abstract/are_slice_fast.lib" }

[[macro]]
name = "are_requant"
lef = "build/are_requant/abstract/are_requant.lef"
gds = "build/are_requant/final.gds"
lib = { slow = "build/are_requant/abstract/are_requant_slow.lib", typical = "build/are_requant/abstract/are_requant_typical.lib", fast = "build/are_requant/abstract/are_requant_fast.lib" }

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
