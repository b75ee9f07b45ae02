# Spare cells

source $::env(FLOW_DIR)/load.tcl
load_checkpoint scan_stitch
source $::env(FLOW_DIR)/settings/spare_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect keep-outs: macros and partitions with their halos, and every
# placement blockage, full or partial
lassign $macro_halo halo_x halo_y
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
      [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Tell whether a point lies in the logic area, clear of every keep-out
proc clear_of_keepouts {x y} {
  global keepouts spare_area spare_clearance
  set margin $spare_clearance
  lassign $spare_area area_lx area_ly area_ux area_uy
  if {$x < $area_lx + $margin || $x > $area_ux - $margin || $y < $area_ly + $margin || $y > $area_uy - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box lx ly ux uy
    if {$x > $lx - $margin && $x < $ux + $margin && $y > $ly - $margin && $y < $uy + $margin} {
      return 0
    }
  }
  return 1
}

# Find the cells clear of the keep-outs, and among them each unit's by name
set clear_points {}
set unit_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED FIRM}} {
    continue
  }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {![clear_of_keepouts {*}$point]} {
    continue
  }
  lappend clear_points $point
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit count} $spare_groups {
    if {$unit ne "" && [string match "$unit.*" $name]} {
      dict lappend unit_points $unit $point
    }
  }
}
puts "[llength $clear_points] cells clear of the keep-outs"

# Split a set of points into parts of equal weight, halving across the
# longer side each time, and give each part's centre
proc centres {points count} {
  if {$count == 1} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 0}]]
  set ys [lsort -real [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * $first / double($count))))}]
  return [concat [centres [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [centres [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Move a centre onto the nearest cell that stands clear of the keep-outs
# and of the groups already placed
proc nearest_clear {centre} {
  global clear_points sites spare_spacing
  lassign $centre x y
  set best ""
  foreach point $clear_points {
    lassign $point px py
    set taken 0
    foreach site $sites {
      if {abs($px - [lindex $site 0]) + abs($py - [lindex $site 1]) < $spare_spacing} {
        set taken 1
        break
      }
    }
    if {$taken} {
      continue
    }
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $point]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near $centre"
  }
  lappend sites [lindex $best 1]
  return [lindex $best 1]
}

# Build a group at a site: one tie cell of each kind, every input of the
# spares on one of them and every output left open
proc build_group {group x y} {
  global block db dbu spare_prefix spare_cells spare_tie_low spare_tie_high
  set prefix "$spare_prefix$group"
  set low [odb::dbNet_create $block "${prefix}_low"]
  set high [odb::dbNet_create $block "${prefix}_high"]
  set insts {}
  foreach {kind master net} [list tielo $spare_tie_low $low tiehi $spare_tie_high $high] {
    set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend insts $tie
  }
  foreach {kind master count high_pins} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [expr {[[$iterm getMTerm] getName] in $high_pins ? $high : $low}]
        }
      }
      lappend insts $inst
    }
  }
  foreach inst $insts {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  return $insts
}

# Place the groups: each unit's at the centres of its own cells, the rest
# at the centres of all cells clear of the keep-outs
set created {}
set sites {}
set groups 0
foreach {unit count} $spare_groups {
  if {$unit eq ""} {
    set label any
    set source $clear_points
  } else {
    set label [string map {u_ {} _ {}} $unit]
    if {![dict exists $unit_points $unit]} {
      error "spares: no placed cell of unit $unit"
    }
    set source [dict get $unit_points $unit]
  }
  if {[llength $source] < $count} {
    error "spares: $unit has [llength $source] cells for $count groups"
  }
  set index 0
  foreach centre [centres $source $count] {
    lassign [nearest_clear $centre] x y
    set insts [build_group $label$index $x $y]
    lappend created {*}$insts
    puts [format "spare group %-10s %8.3f %8.3f %3d cells" $label$index $x $y [llength $insts]]
    incr index
    incr groups
  }
}

# Keep the spare gates, tie cells and tie nets out of the repairs. The
# flops stay free, since the tree builder stops on a flop under dont_touch.
set gates {}
set area 0.0
foreach inst $created {
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  if {![[$inst getMaster] isSequential]} {
    lappend gates [$inst getName]
  }
}
set_dont_touch [get_cells $gates]
set_dont_touch [get_nets "$spare_prefix*_low $spare_prefix*_high"]
puts [format "spares: %d groups, %d cells, %.2f um2" $groups [llength $created] $area]

global_connect
save_checkpoint spares
