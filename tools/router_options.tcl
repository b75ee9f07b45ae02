# Options that the router adds to OpenROAD's commands. Every layout session
# sources this file after the level's settings (ROUTER_OPTIONS, set by
# pnr.mk), so the layout scripts keep to OpenROAD's commands and another
# router can take over by leaving these lists empty.

# The tree builder spends skew on timing unless -max_skew bounds it
set cts_options [list -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew]

# Hold repair pads ends that meet the margin narrowly, for crosstalk and
# variation that no limit of this design asks for (RSZ-9495). In release 1.2
# that padding added 817 buffers at the routing stage of revision B's
# requantizer for 6 failing ends, and 135 at its ECO with none failing. With
# -hold_missed_only only the ends short of the margin are repaired, and the
# margin itself stays as the settings give it. Every level takes it, since
# the partitions' budgets now leave the top's wires their share.
set hold_repair_options {-hold_missed_only}

# Setup repair after the tree: -skip_remap where a level's settings ask for
# no rebuilt logic
set cts_setup_options [expr {$cts_setup_rebuilds ? {} : {-skip_remap}}]
