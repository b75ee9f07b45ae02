# Hand-off constraints of one mode

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $build/final.odb
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
file mkdir $views

# Time the clock trees on the routed wires. The port budgets count from the
# register at the mean clock arrival, which the written file then names, so
# it needs no helper at the chip level.
foreach each $corners {
  read_spef -corner $each $build/eco.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/$design.$mode.sdc
puts "wrote $views/$design.$mode.sdc"
