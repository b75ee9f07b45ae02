# Macro placement

source $::env(FLOW_DIR)/load.tcl
load_checkpoint floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Place every macro by its instance name
set placed {}
foreach {pattern x y orient} $macro_plan {
  set matches {}
  foreach inst $macros {
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macro pattern $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "placed %-40s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}
foreach inst $macros {
  if {[lsearch -exact $placed $inst] < 0} {
    error "macro [$inst getName] has no place in the plan"
  }
}

# Block placement in channels too narrow for tapped rows
lassign $macro_halo halo_x halo_y
foreach first $macros {
  set box [$first getBBox]
  set nearest {}
  foreach second $macros {
    set other [$second getBBox]
    set low_y [expr {max([$box yMin], [$other yMin])}]
    set high_y [expr {min([$box yMax], [$other yMax])}]
    if {[$other xMin] >= [$box xMax] && $high_y > $low_y} {
      if {$nearest eq "" || [$other xMin] < [[$nearest getBBox] xMin]} {
        set nearest $second
      }
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set other [$nearest getBBox]
  set gap [expr {([$other xMin] - [$box xMax]) / double($dbu)}]
  if {$gap < $channel_block_width} {
    set low_y [expr {max([$box yMin], [$other yMin])}]
    set high_y [expr {min([$box yMax], [$other yMax])}]
    odb::dbBlockage_create $block [$box xMax] $low_y [$other xMin] $high_y
    puts [format "blocked a %.3f um channel east of %s" $gap [$first getName]]
  }
}

# Keep cells thin in a strip along each SRAM's pin edge, beyond its halo and
# the end caps of the rows there, so that the wires of its 200 M4 pins find
# room to leave it
lassign $macro_pin_room room density
set m5_layer [[ord::get_db_tech] findLayer M5]
set endcap [[[ord::get_db] findMaster $tap_cell] getWidth]
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {round($halo_x * $dbu) + 2 * $endcap}]
  set width [expr {round($room * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x1 [expr {[$box xMin] - $gap - $width}]
    set x2 [expr {[$box xMin] - $gap}]
  } else {
    set x1 [expr {[$box xMax] + $gap}]
    set x2 [expr {[$box xMax] + $gap + $width}]
  }
  set strip [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $strip setMaxDensity $density

  # Keep M5 free just in front of the pins. Wires that ran along the pin
  # edge there took the vias that the pins need, and the router then entered
  # the pins from above, within spacing of the SRAM's own M4 stripes.
  set clear [expr {round($m5_pin_clearance * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    odb::dbObstruction_create $block $m5_layer [expr {[$box xMin] - $clear}] [$box yMin] [$box xMin] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5_layer [$box xMax] [$box yMin] [expr {[$box xMax] + $clear}] [$box yMax]
  }
}

# Cut rows under halos and place taps
tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width

# Report the starting utilization
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set start [format "start utilization %.1f%% of %.0f um2 of rows" [expr {100.0 * $cell_area / $row_area}] $row_area]
if {[info exists utilization_target]} {
  append start " (target $utilization_target%)"
}
puts $start

save_checkpoint macros
write_def $build/macros.def
