# Repair and detailed placement

source $::env(FLOW_DIR)/load.tcl
load_checkpoint scan_stitch

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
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
