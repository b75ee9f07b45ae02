# Partition views for the top

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $build/final.odb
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
set_propagated_clock [all_clocks]

# Extract this corner's parasitics
extract_routed $build/abstract/${design}_$corner.spef
puts "wrote the $corner parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the mean clock arrival at this corner's registers, which the top
# balances its own trees against
set latency [open $build/abstract/${design}_$corner.latency w]
foreach clock [all_clocks] {
  puts $latency [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $latency
puts "wrote the $corner clock arrivals"

# Write the timing view of this session's corner alone
write_timing_model -library_name ${design}_$corner -cell_name $design $build/abstract/${design}_$corner.lib
puts "wrote the $corner view"

# Write the outline, pins and blocked layers, the netlist and the
# constraints once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $build/abstract/$design.v
  file copy -force $::env(SDC) $build/abstract/$design.sdc
  puts "wrote the abstract, netlist and constraints"
}
