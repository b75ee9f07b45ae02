# Library and design loading

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
source $::env(SETTINGS)

# Options that the router adds to the tree builder and the repairs, from the
# tool include; without it the commands run with OpenROAD's own options
set cts_options {}
set hold_repair_options {}
set cts_setup_options {}
if {[info exists ::env(ROUTER_OPTIONS)] && $::env(ROUTER_OPTIONS) ne ""} {
  source $::env(ROUTER_OPTIONS)
}

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach view $partition_views {
  read_lef $view
}

# Timing views in every flavour that synthesis may use: the slow corner
# unless a session asks for others. A session that repairs hold loads slow
# and fast together; a session that writes a view loads its corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  set suffix [dict get {slow SS typical TT fast FF} $each]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # The fast SIMPLE group has a later release beside the one the
      # platform names; keep the first, as the platform does
      set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib*]]
      read_liberty {*}$scope [lindex $files 0]
    }
  }

  # The SRAMs have a typical view only
  foreach macro $macro_masters {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
  foreach view $partition_libs {
    read_liberty {*}$scope [string map [list _slow.lib _$each.lib] $view]
  }
}

# Cells kept out of repairs
set_dont_use $dont_use_cells

# Wire parasitics for estimates
source $platform/setRC.tcl

proc apply_routing_layers {} {
  global route_layers clock_layers layer_adjustments
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]
  foreach {name share} $layer_adjustments {
    set_global_routing_layer_adjustment $name $share
  }
}

# Behind the tree, port budgets count from the built tree and every clock is
# propagated
proc load_checkpoint {stage} {
  global build
  read_db $build/$stage.odb
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  apply_routing_layers
}

# Final database, DEF, netlist and constraints of a routed level. They are
# written before extraction, which drops the router's patches.
proc save_final {} {
  global build design
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
  write_sdc -no_timestamp $build/final.sdc
  puts "wrote $build/final.odb, final.def, final.v and final.sdc"
}

proc save_checkpoint {stage} {
  global build
  write_db $build/$stage.odb
  puts "checkpoint $build/$stage.odb"
}

# Feed points lie along the partition's supply pins, or in pad-wide groups every
# feed pitch along each M9 strap of the top.
proc feed_points {net} {
  global block dbu grid_kind feed_pitch feed_pad_width feed_step
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$grid_kind eq "top" && $layer ne "M9"} {
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set x [expr {[$box xMin] + [$box getDX] / 2}]
      set y [expr {[$box yMin] + [$box getDY] / 2}]
      set length [expr {($vertical ? [$box getDY] : [$box getDX]) / double($dbu)}]
      set start [expr {($vertical ? [$box yMin] : [$box xMin]) / double($dbu)}]
      if {$grid_kind eq "top"} {
        for {set feed [expr {$feed_pitch / 2}]} {$feed < $length} {set feed [expr {$feed + $feed_pitch}]} {
          for {set offset [expr {-$feed_pad_width / 2}]} {$offset <= $feed_pad_width / 2} \
              {set offset [expr {$offset + $feed_step}]} {
            set along [expr {$start + $feed + $offset}]
            lappend points [list $layer [expr {$x / double($dbu)}] $along]
          }
        }
      } elseif {$layer eq [lindex $::supply_pin_layers end]} {
        for {set along [expr {$start + $feed_step / 2}]} {$along < $start + $length} \
            {set along [expr {$along + $feed_step}]} {
          if {$vertical} {
            lappend points [list $layer [expr {$x / double($dbu)}] $along]
          } else {
            lappend points [list $layer $along [expr {$y / double($dbu)}]]
          }
        }
      }
    }
  }
  return $points
}

# Static drop of both nets, each SRAM at its planned power
proc analyze_drop {stage} {
  global block build macro_masters sram_power_w supply_volts
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $macro_masters} {
      set_pdnsim_inst_power -inst [$inst getName] -power $sram_power_w
    } elseif {[info exists ::partition_power_w] && [dict exists $::partition_power_w $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::partition_power_w $master]
    }
  }

  # The platform gives M8 and M9 no resistance
  if {[info exists ::upper_layer_rc]} {
    foreach {layer resistance} $::upper_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set file [open $build/${stage}_sources_$net.csv w]
    foreach point [feed_points $net] {
      lassign $point layer x y
      puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y 0.1 $volts]
    }
    close $file
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $build/${stage}_sources_$net.csv \
      -voltage_file $build/${stage}_ir_$net.csv

    # Report the worst pin against this level's share of the budget
    set file [open $build/${stage}_ir_$net.csv]
    gets $file
    set worst 0.0
    while {[gets $file line] >= 0} {
      set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
      set worst [expr {max($worst, $drop)}]
    }
    close $file
    set share [expr {$::grid_kind eq "top" ? $::ir_share_top : $::ir_share_partition}]
    puts [format "static drop %s %.2f%% of %.2f V (share %.1f%%)" \
      $net [expr {100.0 * $worst / $supply_volts}] $supply_volts $share]
  }
}

# Extract the routed wires and hand them to the timer at every loaded
# corner; the kit has one set of extraction rules
proc extract_routed {spef} {
  global platform corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach each $corners {
      read_spef -corner $each $spef
    }
  } else {
    read_spef $spef
  }
}

# Worst setup and hold of every loaded corner, area and the worst paths
proc report_stage {stage} {
  global build corners
  file delete $build/${stage}_timing.rpt
  foreach each $corners {
    foreach {kind delay} {setup max hold min} {
      report_checks -path_delay $delay -scenes $each -group_path_count 3 -format end >> $build/${stage}_timing.rpt
    }
  }
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> $build/${stage}_paths.rpt
}
