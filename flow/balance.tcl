# Clock balance against the partitions

# The tree builder takes a partition's clock pin as one sink with the
# insertion delay range of its view, and at the fast corner that left the
# top's own registers up to 25 ps off the partitions' registers of the same
# clock. The top's port budgets count from its own registers' mean arrival
# and flat timing counts from all levels' registers, so each partition clock
# pin is moved here until the partition's mean register arrival (pin arrival
# plus the partition's own mean latency, written with its views) meets the
# top's mean at the fast corner, where hold is tightest. The top's own
# registers and SRAMs are delayed to the latest partition, and each earlier
# partition pin then gets delay buffers in front of it.

source $::env(FLOW_DIR)/clock_offsets.tcl

proc is_tree_buffer {inst} {
  global clock_buffers clock_root_buffer balance_buffers
  expr {[[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer $balance_buffers]}
}

# Edits of the tree, each with its undo
proc add_buffer {iterms master_name} {
  global block db balance_index
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set name "clock_balance_$balance_index"
  incr balance_index
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  return [list [list $iterms $net $buffer $new_net]]
}

proc undo {edits} {
  global balance_index
  foreach edit $edits {
    lassign $edit iterms net buffer new_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    if {$buffer ne ""} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      incr balance_index -1
    }
  }
}

# Sinks of the top's own that hang on nets which also lead to partition pins,
# grouped by net: buffering them delays the top's registers and SRAMs alone
proc subtree_has_partition {net} {
  global partition_cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $partition_cells} {
      return 1
    }
    if {[is_tree_buffer $inst] && [subtree_has_partition [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc top_roots {net} {
  global partition_cells
  set roots {}
  set own {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $partition_cells} {
      continue
    }
    if {[is_tree_buffer $inst] && [subtree_has_partition [[$inst findITerm Y] getNet]]} {
      lappend roots {*}[top_roots [[$inst findITerm Y] getNet]]
    } else {
      lappend own $iterm
    }
  }
  if {[llength $own]} {
    lappend roots $own
  }
  return $roots
}

set db [ord::get_db]
set block [ord::get_db_block]
set balance_index 0
set balance_steps 4

set clock_pins [partition_clock_pins]

estimate_parasitics -placement
dict for {clock iterms} $clock_pins {
  set top_mean [top_means $clock]
  set start {}
  foreach iterm $iterms {
    dict set start $iterm [partition_offsets $iterm $clock]
  }

  # Delay the top's own registers to the latest partition
  set late [tcl::mathfunc::max {*}[lmap iterm $iterms { lindex [partition_offsets $iterm $clock] 0 }]]
  set shift 0.0
  set start_mean $top_mean
  set root_net [[$block findBTerm $clock] getNet]
  puts [format "balance: %s latest partition %.1f ps after the top's registers, %s" $clock $late \
    [join [lmap group [top_roots $root_net] { llength $group }] /]]
  for {set step 0} {$step < $balance_steps && $late - $shift > 4.0} {incr step} {
    set best ""
    set best_gap [expr {$late - $shift}]
    foreach master_name $balance_buffers {
      set edits {}
      foreach group [top_roots $root_net] {
        lappend edits {*}[add_buffer $group $master_name]
      }
      estimate_parasitics -placement
      set trial [expr {[mean_clock_arrival $clock fast] - [lindex $start_mean 0]}]
      if {abs($late - $trial) < $best_gap} {
        set best $master_name
        set best_gap [expr {abs($late - $trial)}]
      }
      undo $edits
    }
    if {$best eq ""} {
      break
    }
    foreach group [top_roots $root_net] {
      add_buffer $group $best
    }
    estimate_parasitics -placement
    set shift [expr {[mean_clock_arrival $clock fast] - [lindex $start_mean 0]}]
    puts [format "balance: %s top registers delayed %.1f ps by %s" $clock $shift $best]
  }
  set top_mean [top_means $clock]

  # Bring each pin to the top's mean with delay cells or moves up the tree
  foreach iterm $iterms {
    set offsets [partition_offsets $iterm $clock]
    set moves {}
    for {set step 0} {$step < $balance_steps} {incr step} {
      set best ""
      set best_cost [balance_cost $offsets]
      foreach choice $balance_buffers {
        set edits [add_buffer [list $iterm] $choice]
        estimate_parasitics -placement
        set trial [partition_offsets $iterm $clock]
        if {[balance_cost $trial] < $best_cost - 1.0} {
          set best $choice
          set best_cost [balance_cost $trial]
        }
        undo $edits
      }
      if {$best eq ""} {
        break
      }
      add_buffer [list $iterm] $best
      estimate_parasitics -placement
      set offsets [partition_offsets $iterm $clock]
      lappend moves $best
    }
    set first [dict get $start $iterm]
    puts [format "balance: %s/%s fast %.1f -> %.1f ps, slow %.1f -> %.1f ps (%s)" \
      [[$iterm getInst] getName] $clock [lindex $first 0] [lindex $offsets 0] [lindex $first 1] [lindex $offsets 1] \
      [join $moves ,]]
  }
}
puts "balance: placed $balance_index delay buffers"
detailed_placement
