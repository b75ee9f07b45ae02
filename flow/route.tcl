# Routing

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_checkpoint cts

# Route globally; an overflow stops the stage before detailed routing
global_route -congestion_report_file $build/route_congestion.rpt

# Repair on the global routes, rerouting what the repairs touch. The
# constraints are read again on these wires, because the port budgets count
# from the register whose clock arrives nearest the mean, and the one picked
# before the wires were known can lie tens of picoseconds off.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage global_route
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired

# Repair antennas by the technology's rules
set antenna_nets [check_antennas]
puts "antenna nets before repair: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin $antenna_margin
}

# Route in detail
detailed_route -output_drc $build/route_drc.rpt \
  -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end] \
  -droute_end_iter 64 -verbose 1

# Remove the placement blockages before the fill. Fill skips the rows under
# them, and the wells of the row pieces between two such strips then reach no tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Fill the rows; the well taps stand from the floorplan
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the routed level
save_checkpoint route
save_final
set antenna_nets [check_antennas]
puts "antenna nets after routing: $antenna_nets"

# Report timing on extracted wires
extract_routed $build/route.spef
report_stage route
report_clock_skew
