# Revision B's requantizer: revision A's requantizer settings, with the
# changes that revision B's targets need. The floorplan, pins, macros, grid,
# margins and constraints are revision A's.

source [file join [file dirname [info script]] are_requant.tcl]

# Hold repair mends only the ends that miss its margin, and does not pad the
# ends that meet it. With the padding, revision B's requantizer kept its worst
# setup path at +9.9 ps through four hold buffers on a memory fabric input
# that still had 49 ps of hold slack at the fast corner, and its own logic at
# 39.42 mW. Without it, it gave +14.0 ps and 39.01 mW. Revision A and
# revision B's top keep the padding, which flat timing's die port and scan
# output paths at the top need (run record Hold repair of failing ends only).
set hold_pads_met_ends 0
