# Cells added by the layout flow

# Run in the router's shell with the flow's loading environment, as the make
# target count-cells does. Writes count_added_cells.rpt in the level's build.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $build/final.odb
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# Name each instance's kind from the prefix that its step gives it
proc kind_of {name master} {
  if {[string match "TAP*" $name] || [string match "FILLER*" $name] || [string match "PHY_*" $name]} {
    return physical
  }
  foreach {pattern kind} {
    spare_* spare
    hold* hold
    clkbuf* clock_tree clkload* clock_tree sram_clkbuf* clock_tree
    load_slew* electrical max_length* electrical max_cap* electrical wire* electrical
    rebuffer* setup split* setup
    port_buf* port_buffer input* port_buffer output* port_buffer
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return synthesis
}

# Class of a path end: a port, a partition pin, an SRAM pin, a scan input or
# a register
proc pin_class {pin} {
  global block
  set full [get_full_name $pin]
  set cut [string last / $full]
  if {$cut < 0} {
    regsub {\[[0-9]+\]$} $full "" base
    regsub {[0-9]+_} $base "N_" base
    return "port $base"
  }
  set inst [$block findInst [string range $full 0 [expr {$cut - 1}]]]
  set port [string range $full [expr {$cut + 1}] end]
  set master [$inst getMaster]
  if {[string match "fakeregfile*" [$master getName]]} {
    return sram
  }
  if {[$master isBlock]} {
    return partition
  }
  if {$port eq "SI" || $port eq "SE"} {
    return scan
  }
  if {[string match "ICG*" [$master getName]]} {
    return clock_gate
  }
  return register
}

set kinds [dict create]
set classes [dict create]
set checked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match "fakeregfile*" $master]} {
    dict incr kinds macro
    continue
  }
  set kind [kind_of $name $master]
  dict incr kinds $kind
  if {$kind ne "hold"} {
    continue
  }

  # Take the shortest path through the buffer's output
  set output [get_pins $name/Y]
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    dict incr classes "unconstrained"
    continue
  }
  set path [lindex $paths 0]
  set start [pin_class [$path startpoint]]
  set end [pin_class [$path pin]]
  dict incr classes "$start -> $end"
  incr checked
}

# Report
set report [open $build/count_added_cells.rpt w]
puts $report "level $design"
puts $report "kind counts"
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-14s %7d" $kind [dict get $kinds $kind]]
}
puts $report "hold buffers by the shortest path through them"
foreach class [lsort [dict keys $classes]] {
  puts $report [format "  %-26s %7d" $class [dict get $classes $class]]
}
close $report
puts "classified $checked hold buffers"
puts [exec cat $build/count_added_cells.rpt]
