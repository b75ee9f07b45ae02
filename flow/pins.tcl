# Pin placement

source $::env(FLOW_DIR)/load.tcl
load_checkpoint macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign $die_box die_lx die_ly die_ux die_uy

# Tracks of the M6 supply straps, which run over the whole width
lassign $core_box core_lx core_ly core_ux core_uy
set strap_tracks {}
foreach center [m6_strap_rows $core_ly $core_uy [dict get $strap_m6 pitch]] {
  lappend strap_tracks [expr {round($center * $dbu)}]
}

# Snap a position to a track of the layer, off the reserved tracks and the
# supply straps
proc snap_to_track {layer_name along position} {
  global block tech dbu reserved_layer reserved_offset reserved_period strap_tracks
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  if {$along eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  set snapped [expr {$origin + $index * $step}]
  if {$layer_name eq $reserved_layer} {
    foreach shift [list 0 -$step $step [expr {-2 * $step}] [expr {2 * $step}]] {
      set candidate [expr {$snapped + $shift}]
      set phase [expr {($candidate - round($reserved_offset * $dbu)) % round($reserved_period * $dbu)}]
      if {$phase != 0 && $candidate ni $strap_tracks} {
        break
      }
    }
    set snapped $candidate
  }
  return [expr {$snapped / double($dbu)}]
}

# Collect signal ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set plan [pin_plan $ports]

# Every port needs exactly one place
set planned [lmap entry $plan {lindex $entry 0}]
foreach port $ports {
  set uses [llength [lsearch -all -exact $planned $port]]
  if {$uses != 1} {
    error "port $port has $uses places in the pin plan"
  }
}

# Place the pins
foreach entry $plan {
  lassign $entry name edge position layer
  switch $edge {
    south { set location [list [snap_to_track $layer x $position] $die_ly] }
    north { set location [list [snap_to_track $layer x $position] $die_uy] }
    west  { set location [list $die_lx [snap_to_track $layer y $position]] }
    east  { set location [list $die_ux [snap_to_track $layer y $position]] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}
puts "placed [llength $plan] pins"

save_checkpoint pins
