# Repair and detailed placement

source $::env(FLOW_DIR)/load.tcl
load_checkpoint spares

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Put a buffer at every signal port that has a load or a driver. A port that
# met only a buffer of synthesis or a register's data pin once kept its wire,
# but the repairs remove such buffers, and with the minimum budgets at the
# partition boundaries most inputs need no hold buffer that stood in for one.
# The port buffers are kept through the repairs.
set db [ord::get_db]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "port_buf_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
}
puts "buffered $buffered ports"
set_dont_touch [get_cells port_buf_*]

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup with a margin for the clock tree and the routes still to come
repair_timing -setup -setup_margin $place_setup_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Check macros: fixed, inside the core, R0 or MY
lassign $core_box core_lx core_ly core_ux core_uy
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    error "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box xMin] < round($core_lx * $dbu) || [$box yMin] < round($core_ly * $dbu) ||
      [$box xMax] > round($core_ux * $dbu) || [$box yMax] > round($core_uy * $dbu)} {
    error "macro [$inst getName] leaves the core"
  }
}

# Check supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Check constraints: every endpoint timed
check_setup -verbose -unconstrained_endpoints > $build/unconstrained.rpt
if {[file size $build/unconstrained.rpt] > 0} {
  puts [read [open $build/unconstrained.rpt]]
  error "unconstrained endpoints"
}

# Report utilization, congestion and timing
report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end > $build/place_timing.rpt
global_route -allow_congestion -congestion_report_file $build/place_congestion.rpt
analyze_drop place

save_checkpoint place
write_def $build/place.def
