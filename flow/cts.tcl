# Clock tree

source $::env(FLOW_DIR)/load.tcl
load_checkpoint place

set block [ord::get_db_block]

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Take the SRAM clock gates off their clock nets. The tree builder would put
# them on a tree of their own, clocked well ahead of the registers, so each
# is hung on the register tree once it is built, on the path to the register
# that stood nearest to its macro on the same clock net.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set gated [$iterm getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [$gated getITerms] {
      if {[$driver isOutputSignal] && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    set place [center $inst]
    set nearest ""
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match "ICG*" [$master getName]]} {
        continue
      }
      set gap [distance $place [center [$sink getInst]]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $sink]
      }
    }
    if {$nearest eq ""} {
      error "cts: no register shares the clock of [$gate getName]"
    }
    $gate_clock disconnect
    lappend sram_gates [list $gate $iterm [lindex $nearest 1]]
  }
}
puts "took [llength $sram_gates] SRAM clock gates off the tree"

# Build the trees with clock wires priced on their routing layer. The clock
# buffers are freed from the repairs' list for this step alone.
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
set_dont_use $clock_buffers

# At the top, a gate never hangs on a net that also leads to a partition
# pin, whose arrival the balance step below sets against the top's own
# registers, and takes the next net down its path instead
proc leads_to_partition {net} {
  global partition_cells clock_buffers clock_root_buffer
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $partition_cells} {
      return 1
    }
    if {[$master getName] in [concat $clock_buffers $clock_root_buffer] && [leads_to_partition [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM clock gate on the register tree beside its macro's clock
# pin, on the net a set number of levels below the clock port along the path
# to its nearest register. Each macro input needs 50 ps of hold, so the
# macros are clocked ahead of the registers that launch into them; below the
# leaf's parent a macro came 58 ps after them and cost hold buffers on all of
# its 200 inputs. A buffer a third of the way from the net's driver drives
# the long wire to the gate, which at its far end alone took 134 ps to switch.
# Placed beside the driver, the requantizer's 20 buffers drew its worst drop
# there. Level 0 is the clock port's own net.
set db [ord::get_db]
set index 0
foreach entry $sram_gates {
  lassign $entry gate iterm register
  set path [list [$register getNet]]
  while 1 {
    set driver ""
    foreach pin [[lindex $path end] getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set above [[$driver findITerm A] getNet]
    lappend path $above
    if {[llength [$above getBTerms]] > 0} {
      break
    }
  }
  set level [expr {max(0, [llength $path] - 1 - $sram_clock_depth)}]
  while {$level > 0 && [leads_to_partition [lindex $path $level]]} {
    incr level -1
  }
  set parent [lindex $path $level]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin [$parent getITerms] {
    if {[$pin isOutputSignal]} {
      set start [center [$pin getInst]]
    }
  }
  foreach port [$parent getBTerms] {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set start [list [$box xCenter] [$box yCenter]]
  }
  lassign $start x0 y0
  lassign [$iterm getAvgXY] found x1 y1
  $buffer setLocation [expr {round($x0 + ($x1 - $x0) / 3.0)}] [expr {round($y0 + ($y1 - $y0) / 3.0)}]
  $buffer setPlacementStatus PLACED
  $gate swapMaster [$db findMaster $sram_clock_gate]
  [$gate findITerm CLK] connect $net
  lassign [$iterm getAvgXY] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "hung [$gate getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$parent getName], [expr {[llength $path] - 1 - $level}] levels below the port"
  incr index
}
detailed_placement

# Time ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Balance the partitions' registers against the top's own
if {[llength $partition_libs]} {
  source $::env(FLOW_DIR)/balance.tcl
}

# Repair slew after the tree, then setup and hold at both corners
estimate_parasitics -placement
report_stage cts_built
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$cts_setup_options

# Give each port buffer short of hold the slowest delay cell of its area
# that setup allows. The minimum budgets at the partition boundaries leave
# most port paths a few ps short at FF, which hold repair closed with one or
# two buffers a bit at both levels that a boundary joins.
set swapped 0
foreach cell [get_cells port_buf_*] {
  set name [get_full_name $cell]
  set pin [get_pins $name/Y]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold >= $hold_margin} {
    continue
  }
  set inst [$block findInst $name]
  set best [[$inst getMaster] getName]
  unset_dont_touch $cell
  foreach master $port_delay_cells {
    $inst swapMaster [$db findMaster $master]
    if {[get_property $pin slack_max] < $setup_margin} {
      break
    }
    set best $master
    if {[get_property $pin slack_min] >= $hold_margin} {
      break
    }
  }
  $inst swapMaster [$db findMaster $best]
  set_dont_touch $cell
  if {$best ne $port_buffer} {
    incr swapped
  }
}
puts "gave $swapped port buffers a delay cell"
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose
global_connect

# Report the tree and timing
report_clock_skew
report_clock_min_period
estimate_parasitics -placement
report_stage cts

save_checkpoint cts
