# Timing and slew ECO on the routed database

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1

# Start from this level's routed stage, or from another routed database where
# one revision is an ECO on another
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  apply_routing_layers
} else {
  load_checkpoint route
}

set block [ord::get_db_block]

# Time the routed wires
extract_routed $build/eco_before.spef

# Read the constraints again on the extracted wires. The port budgets count
# from the register at the mean clock arrival, and the one picked before
# extraction lay 35 ps later in the top's port 2 tree, which hid 9 ps of
# hold misses at the port registers.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_stage eco_before

# Take the fillers out and note every cell as it stands
remove_fillers
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Record the pins of every signal net
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Repair the limits that the extracted wires break, then setup and hold
# where they fail. Only failing ends are touched, since every new cell here
# costs rerouted nets in a full design.
global_route -start_incremental

# A top taken over from another revision is balanced again against the
# partition views that it now holds
set rebalance [expr {[info exists ::env(ECO_START)] && [llength $partition_libs]}]
if {$rebalance} {
  source $::env(FLOW_DIR)/rebalance.tcl
}

set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts "eco: $limits slew, load and fanout violations"
if {$limits > 0} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options

# Lock every cell that the repairs left as it was, so that only new and
# resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed, or that reaches a cell that is new,
# resized or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [net_pins $net]
  set changed [expr {![dict exists $nets $name] || [dict get $nets $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set changed 1
    }
  }
  if {!$changed} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "eco: [dict size $moved] cells new, resized or moved, $touched nets to route again"
global_route -end_incremental

# Route the touched nets in detail, then fill the rows again
if {$touched > 0} {
  detailed_route -output_drc $build/eco_drc.rpt \
    -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers end] \
    -droute_end_iter 64 -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final level
save_checkpoint eco
save_final

# Report timing on extracted wires
extract_routed $build/eco.spef
report_stage eco
if {$rebalance} {
  report_rebalanced
}
