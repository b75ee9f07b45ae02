# Power grid

source $::env(FLOW_DIR)/load.tcl
load_checkpoint pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
lassign $die_box die_lx die_ly die_ux die_uy
lassign $core_box core_lx core_ly core_ux core_uy

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps; the M5 straps run on over the SRAMs and land on
# their M4 supply pins
if {$grid_kind eq "top"} {
  define_pdn_grid -name core -starts_with POWER -pins $supply_pin_layers
} else {
  define_pdn_grid -name core -starts_with POWER
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
dict with strap_m5 {
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Upper grid of the top: M7 over the whole die, M8 and M9 for power only,
# with an extra M9 pair over the top column
if {$grid_kind eq "top"} {
  foreach {layer straps} [list M7 $strap_m7 M7 $strap_m7_east M7 $strap_m7_column M8 $strap_m8 M9 $strap_m9 M9 $strap_m9_column] {
    dict with straps {
      if {[info exists count]} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
          -offset $offset -number_of_straps $count
        unset count
      } else {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
          -offset $offset -extend_to_boundary
      }
    }
  }
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}
define_pdn_grid -name sram -macro -cells $macro_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
if {$grid_kind eq "top"} {
  pdngen -failed_via_report $build/pdn_failed_vias.rpt
} else {
  pdngen -dont_add_pins -failed_via_report $build/pdn_failed_vias.rpt
}

# M6 straps are drawn here, not by the grid generator. They must sit on the
# two free tracks of each reserved period, so they have the least width, and
# the generator makes no via to a strap that narrow.
proc supply_wire {net} {
  global block
  set net [$block findNet $net]
  set wires [$net getSWires]
  if {[llength $wires] == 0} {
    return [odb::dbSWire_create $net ROUTED]
  }
  return [lindex $wires 0]
}

proc supply_term {net} {
  global block
  set term [$block findBTerm $net]
  if {$term eq "NULL" || $term eq ""} {
    set term [odb::dbBTerm_create [$block findNet $net] $net]
    $term setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
  }
  return $term
}

# Join two layers with single-cut vias wherever wires of one net cross
proc connect_crossings {net lower upper via_name cut_pitch} {
  global block tech dbu
  set via [$tech findVia $via_name]
  set lows {}
  set highs {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq $lower} {
        lappend lows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq $upper} {
        lappend highs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::partition_cells} {
      continue
    }
    lassign [$inst getLocation] origin_x origin_y
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $lower} {
          lappend lows [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
  set swire [supply_wire $net]
  set pitch [expr {round($cut_pitch * $dbu)}]
  set count 0
  set made [dict create]
  foreach low $lows {
    lassign $low lx1 ly1 lx2 ly2
    foreach high $highs {
      lassign $high hx1 hy1 hx2 hy2
      set x1 [expr {max($lx1, $hx1)}]
      set x2 [expr {min($lx2, $hx2)}]
      set y1 [expr {max($ly1, $hy1)}]
      set y2 [expr {min($ly2, $hy2)}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }

      # Skip a wire that ends inside the other; a via on such a stub end
      # breaks spacing to the neighbouring strap of the other net
      if {$x2 - $x1 < min($lx2 - $lx1, $hx2 - $hx1) || $y2 - $y1 < min($ly2 - $ly1, $hy2 - $hy1)} {
        continue
      }
      # Cuts in a row along the wider side of the crossing
      set wide_x [expr {($x2 - $x1) >= ($y2 - $y1)}]
      set span [expr {$wide_x ? $x2 - $x1 : $y2 - $y1}]
      set cuts [expr {max(1, $span / $pitch)}]
      set first [expr {($wide_x ? $x1 : $y1) + ($span - ($cuts - 1) * $pitch) / 2}]
      for {set cut 0} {$cut < $cuts} {incr cut} {
        set along [expr {$first + $cut * $pitch}]
        if {$wide_x} {
          set place [list $along [expr {($y1 + $y2) / 2}]]
        } else {
          set place [list [expr {($x1 + $x2) / 2}] $along]
        }

        # Overlapping pin pieces of a partition share their crossings
        if {[dict exists $made $place]} {
          continue
        }
        dict set made $place 1
        odb::dbSBox_create $swire $via {*}$place STRIPE
        incr count
      }
    }
  }
  return $count
}

# Boxes that the top's M6 straps keep clear of: its partitions
set keep_clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_cells} {
    set box [$inst getBBox]
    lappend keep_clear [list [$box xMin] [$box xMax]  [$box yMin] [$box yMax]]
  }
}

# Pieces of a horizontal strap at height y that stay clear of those boxes
proc strap_pieces {x1 x2 y} {
  global keep_clear dbu
  set margin [expr {round(0.2 * $dbu)}]
  set pieces [list [list $x1 $x2]]
  foreach box $keep_clear {
    lassign $box bx1 bx2 by1 by2
    if {$y < $by1 - $margin || $y > $by2 + $margin} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece px1 px2
      if {$px1 < $bx1 - $margin} {
        lappend next [list $px1 [expr {min($px2, $bx1 - $margin)}]]
      }
      if {$px2 > $bx2 + $margin} {
        lappend next [list [expr {max($px1, $bx2 + $margin)}] $px2]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Add M5 straps over each SRAM halfway between the grid's own. Its supply
# current otherwise crowds into the two or three M5 straps that cross its M4
# pins, which held most of the top's drop.
if {[info exists macro_m5_width]} {
  set layer5 [$tech findLayer M5]
  set via45 [$tech findVia VIA45]
  set half5 [expr {round($macro_m5_width * $dbu / 2)}]
  set shift [expr {round([dict get $strap_m5 pitch] * $dbu / 2)}]
  set margin [expr {round(0.2 * $dbu)}]
  # Two cuts 80 nm apart left their M4 landings 34 nm apart, under M4's 40 nm
  # spacing, since the macro's pin stripe between them is in its LEF alone
  set cut_step [expr {round(0.096 * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set centres {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
            continue
          }
          if {[$wire yMin] <= [$box yMin] && [$wire yMax] >= [$box yMax]} {
            lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
          }
        }
      }
      foreach centre [lsort -unique -integer $centres] {
        set x [expr {$centre + $shift}]
        if {$x - $half5 < [$box xMin] + $margin || $x + $half5 > [$box xMax] - $margin} {
          continue
        }
        odb::dbSBox_create [supply_wire $net] $layer5 [expr {$x - $half5}] [$box yMin] \
          [expr {$x + $half5}] [$box yMax] STRIPE

        # Two cuts onto each M4 pin stripe of the net that the strap crosses
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
          foreach pin_box [$mpin getGeometry] {
            if {[[$pin_box getTechLayer] getName] ne "M4"} {
              continue
            }
            set y [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
            foreach offset [list [expr {-$cut_step / 2}] [expr {$cut_step / 2}]] {
              odb::dbSBox_create [supply_wire $net] $via45 [expr {$x + $offset}] $y STRIPE
            }
          }
        }
        incr added
      }
    }
  }
  puts "$added M5 straps over the SRAMs"
}

# A partition's M6 strap is its supply pin in overlapping pieces of 4 um.
# The top's drop analysis feeds a block's current in at the middle of each pin
# shape, so a pin as wide as the partition would draw all of it through the
# top's straps above the partition's centre. The pieces overlap by 1 um, more
# than an M7 strap is wide, so every crossing with the top's M7 lies wholly
# inside one piece.
proc pin_pieces {x1 x2} {
  global dbu
  set length [expr {round(4.0 * $dbu)}]
  set step [expr {round(3.0 * $dbu)}]
  set pieces {}
  for {set start $x1} {$start + $length < $x2} {incr start $step} {
    lappend pieces $start [expr {$start + $length}]
  }
  lappend pieces [expr {max($x1, $x2 - $length)}] $x2
  return $pieces
}

# Draw the M6 straps; in a partition they are its supply pins
set layer6 [$tech findLayer M6]
set half [expr {round($reserved_width * $dbu / 2)}]
# A via onto the stub end of an M5 strap breaks spacing to the other net's
# M6 strap, so the rows of straps keep clear of the core edges.
set straps 0
foreach {vdd_y vss_y} [m6_strap_rows $core_ly $core_uy [dict get $strap_m6 pitch]] {
  foreach net {VDD VSS} center [list $vdd_y $vss_y] {
    set y [expr {round($center * $dbu)}]
    foreach piece [strap_pieces [expr {round($die_lx * $dbu)}] [expr {round($die_ux * $dbu)}] $y] {
      lassign $piece x1 x2
      odb::dbSBox_create [supply_wire $net] $layer6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
      if {$grid_kind ne "top"} {
        foreach {pin_x1 pin_x2} [pin_pieces $x1 $x2] {
          set pin [odb::dbBPin_create [supply_term $net]]
          odb::dbBox_create $pin $layer6 $pin_x1 [expr {$y - $half}] $pin_x2 [expr {$y + $half}]
          $pin setPlacementStatus FIRM
        }
      }
    }
  }
  incr straps
}
foreach net {VDD VSS} {
  set vias [connect_crossings $net M5 M6 VIA56 0.06]
  puts "$net: $straps M6 straps, $vias M5-M6 cuts"
}

# Land the top's M7 straps on its own M6 straps and on the partitions' pins
if {$grid_kind eq "top"} {
  foreach net {VDD VSS} {
    set vias [connect_crossings $net M6 M7 VIA67 $cut_pitch_m6_m7]
    puts "$net: $vias M6-M7 cuts"
  }
}

# Check that both nets hold together
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Analyze static drop with every SRAM at its planned power
analyze_drop pdn

# Write the top's feed points for sign-off
if {$grid_kind eq "top"} {
  set file [open $build/power_sources.toml w]
  puts $file "# Feed points on the M9 straps, written by flow/pdn.tcl"
  puts $file "\[power\]"
  foreach net {VDD VSS} {
    set points [lmap point [feed_points $net] {
      lassign $point layer x y
      format {["%s", %.3f, %.3f]} $layer $x $y
    }]
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
}

save_checkpoint pdn
