# Partition views for the top

source $::env(FLOW_DIR)/load.tcl
read_db $build/place.odb
file mkdir $build/abstract

# Read the constraints without their driving cells, which name the slow
# library and would count a port driver into every arc of the view
set source [open $::env(SDC)]
set constraints [open $build/abstract/$design.views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $build/abstract/$design.views.sdc

# Write the timing view of this session's corner
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract/${design}_$corner.lib
puts "wrote the $corner view"

# Write the outline, pins and blocked layers once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
  puts "wrote the abstract"
}
