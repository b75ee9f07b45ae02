# Options that the router's timer adds to the project's flat timing. The flat
# sessions source this file after the constraints (TIMING_OPTIONS, set by
# checks.mk), and another timer can take over by leaving both lists empty.

# The router's timer counts the inputs of a gate that carry one signal as
# switching together, and joined to the top every register behind a
# partition's synchronous reset counts as carrying the top's reset. On the
# requantizer's block maximum (u_block_max) that added 15 ps to an XOR2 and
# 43 ps to a path that the level's own sign-off times input by input, at
# +43 ps. Flat timing times them input by input, as each level's sign-off
# does, and reports the worst slack with joint inputs beside it.
set flat_timing_options [list {set_joint_inputs 0}]
set flat_timing_second_view [list {set_joint_inputs 1}]
