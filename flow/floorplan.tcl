# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Read the netlist
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# Set outline and rows
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Check origins against the chiplet grid
foreach {name x y} $grid_origins {
  foreach value [list $x $y] {
    set steps [expr {$value / $grid_um}]
    if {abs($steps - round($steps)) > 1e-6} {
      error "$name origin $value is off the $grid_um um grid"
    }
  }
}

# Reserve one M6 track in three
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer $reserved_layer]
set die_width [expr {round([lindex $die_box 2] * $dbu)}]
set die_height [lindex $die_box 3]
set count 0
for {set center $reserved_offset} {$center + $reserved_width / 2 < $die_height} \
    {set center [expr {$center + $reserved_period}]} {
  set low [expr {round(($center - $reserved_width / 2) * $dbu)}]
  set high [expr {round(($center + $reserved_width / 2) * $dbu)}]
  odb::dbObstruction_create $block $layer 0 $low $die_width $high
  incr count
}
puts "reserved $count $reserved_layer tracks"

apply_routing_layers

save_checkpoint floorplan
