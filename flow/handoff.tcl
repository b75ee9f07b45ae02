# Hand-off views of one corner

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $build/final.odb
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
file mkdir $views $work

# Read the constraints without their driving cells, which name the slow
# library and would count a port driver into every arc of the view
set source [open $::env(SDC)]
set constraints [open $work/$design.$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $work/$design.$corner.sdc
set_propagated_clock [all_clocks]

# Extract this corner's parasitics
extract_routed $views/${design}_$corner.spef
puts "wrote $views/${design}_$corner.spef"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view of this corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "wrote $views/${design}_$corner.lib"

# Write the abstract and the netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v
  puts "wrote $views/$design.lef and $design.v"
}
