# Clock rebalance of an ECO on another revision's top

# A top taken over from another revision keeps that revision's clock tree,
# which the balance after the tree set against the other revision's
# partition views. Where a partition was laid out again, its registers' mean
# latency (written with its views) moves, and with it the register that the
# partition counts its port budgets from. Each clock pin of a partition whose
# latencies differ from those of the views that the start was built with
# (START_PARTITION_LIBS; every partition where none are given) is brought
# back to where the start's views had it, since every budget across its
# boundary was measured there: the target is the start's offset from the
# top's mean at each corner, the pin's offset less the change of the
# partition's mean latency, and the cost that of the balance after the tree
# taken from the target (from the top's mean where no start views are
# given). The delay buffers in front of the pin are resized among every
# buffer of the kit (rebalance_buffers) or removed, or one is added, a step
# at a time while the cost falls by more than 1 ps. The top's own registers
# keep their tree. Candidates are timed on the routed
# wires as they stand; a net whose pins a candidate changes is timed on its
# pins' load alone until the ECO routes it again, and the routed offsets are
# reported at the end of the ECO.

source $::env(FLOW_DIR)/clock_offsets.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set rebalance_steps 4
set rebalance_index 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Delay buffers in front of a partition clock pin, nearest first, each
# driving only the next
proc delay_chain {iterm} {
  set chain {}
  set sink $iterm
  while 1 {
    set net [$sink getNet]
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getBTerms]] || [llength [input_sinks $net]] != 1} {
      break
    }
    set inst [$driver getInst]
    if {![string match "clock_balance_*" [$inst getName]] && ![string match "clock_rebalance_*" [$inst getName]]} {
      break
    }
    lappend chain $inst
    set sink [$inst findITerm A]
  }
  return $chain
}

# Candidate edits, each as a command that makes it and one that undoes it
proc bypass {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach sink [input_sinks $output_net] {
    $sink disconnect
    $sink connect $input_net
  }
}

proc restore {inst sinks} {
  set output_net [[$inst findITerm Y] getNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $output_net
  }
}

proc remove_bypassed {inst} {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc insert_delay {iterm master_name} {
  global block db rebalance_index
  set net [$iterm getNet]
  set name "clock_rebalance_$rebalance_index"
  incr rebalance_index
  set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $new_net
  return $buffer
}

proc remove_inserted {iterm buffer} {
  global rebalance_index
  set net [[$buffer findITerm A] getNet]
  set new_net [[$buffer findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $new_net
  $iterm connect $net
  incr rebalance_index -1
}

proc offsets_now {iterm clock} {
  set ::top_mean [top_means $clock]
  partition_offsets $iterm $clock
}

# Cost of a pin's offsets from its target
proc target_cost {offsets target} {
  balance_cost [lmap offset $offsets goal $target { expr {$offset - $goal} }]
}

# Offsets that the start's views gave a pin, from its offsets now
proc start_offsets {iterm clock offsets} {
  global partition_latency start_latency
  set cell [[[$iterm getInst] getMaster] getName]
  if {![info exists start_latency] || ![dict exists $start_latency $cell]} {
    return {0.0 0.0}
  }
  lmap corner {fast slow} offset $offsets {
    expr {$offset - [dict get $partition_latency $cell $corner $clock] + [dict get $start_latency $cell $corner $clock]}
  }
}

set masters [expr {[info exists rebalance_buffers] ? $rebalance_buffers : $balance_buffers}]

# Partitions whose views changed since the start
set changed_cells {}
if {[info exists ::env(START_PARTITION_LIBS)]} {
  set start_latency [read_latencies $::env(START_PARTITION_LIBS)]
  dict for {cell latencies} $partition_latency {
    if {![dict exists $start_latency $cell] || [dict get $start_latency $cell] ne $latencies} {
      lappend changed_cells $cell
    }
  }
} else {
  set changed_cells [dict keys $partition_latency]
}
puts "rebalance: partitions with new views: [expr {[llength $changed_cells] ? [join $changed_cells {, }] : {none}}]"

set rebalanced {}
dict for {clock iterms} [partition_clock_pins] {
  foreach iterm $iterms {
    if {[[[$iterm getInst] getMaster] getName] ni $changed_cells} {
      continue
    }
    set first [offsets_now $iterm $clock]
    set offsets $first
    set target [start_offsets $iterm $clock $first]
    set moves {}
    for {set step 0} {$step < $rebalance_steps} {incr step} {
      set best ""
      set best_cost [expr {[target_cost $offsets $target] - 1.0}]

      # Resize or remove each delay buffer in front of the pin
      foreach inst [delay_chain $iterm] {
        set master [$inst getMaster]
        foreach choice $masters {
          if {$choice eq [$master getName]} {
            continue
          }
          $inst swapMaster [$db findMaster $choice]
          set trial [offsets_now $iterm $clock]
          set cost [target_cost $trial $target]
          puts [format "candidate: %s %s to %s, fast %.1f ps, slow %.1f ps" [[$iterm getInst] getName] [$inst getName] $choice {*}$trial]
          $inst swapMaster $master
          if {$cost < $best_cost} {
            set best [list resize $inst $choice]
            set best_cost $cost
          }
        }
        set sinks [input_sinks [[$inst findITerm Y] getNet]]
        bypass $inst
        set trial [offsets_now $iterm $clock]
        set cost [target_cost $trial $target]
        puts [format "candidate: %s %s removed, fast %.1f ps, slow %.1f ps" [[$iterm getInst] getName] [$inst getName] {*}$trial]
        restore $inst $sinks
        if {$cost < $best_cost} {
          set best [list remove $inst]
          set best_cost $cost
        }
      }

      # Or add one
      foreach choice $masters {
        set buffer [insert_delay $iterm $choice]
        set trial [offsets_now $iterm $clock]
        set cost [target_cost $trial $target]
        puts [format "candidate: %s %s added, fast %.1f ps, slow %.1f ps" [[$iterm getInst] getName] $choice {*}$trial]
        remove_inserted $iterm $buffer
        if {$cost < $best_cost} {
          set best [list add "" $choice]
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best kind inst choice
      switch $kind {
        resize {
          lappend moves "[$inst getName] [[$inst getMaster] getName] to $choice"
          $inst swapMaster [$db findMaster $choice]
        }
        remove {
          lappend moves "[$inst getName] [[$inst getMaster] getName] removed"
          bypass $inst
          remove_bypassed $inst
        }
        add {
          set buffer [insert_delay $iterm $choice]
          lappend moves "[$buffer getName] $choice added"
        }
      }
      set offsets [offsets_now $iterm $clock]
    }
    puts [format "rebalance: %s/%s fast %.1f -> %.1f ps, slow %.1f -> %.1f ps, target %.1f and %.1f ps (%s)" \
      [[$iterm getInst] getName] $clock [lindex $first 0] [lindex $offsets 0] [lindex $first 1] [lindex $offsets 1] \
      {*}$target [expr {[llength $moves] ? [join $moves ", "] : "kept"}]]
    lappend rebalanced $iterm $clock $target
  }
}

# Offsets of every partition clock pin on the wires that the ECO routed
proc report_rebalanced {} {
  global rebalanced
  foreach {iterm clock target} $rebalanced {
    set offsets [offsets_now $iterm $clock]
    puts [format "rebalance: %s/%s routed, fast %.1f ps, slow %.1f ps, target %.1f and %.1f ps" \
      [[$iterm getInst] getName] $clock {*}$offsets {*}$target]
  }
}
