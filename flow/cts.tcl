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

# Take the SRAM clock pins off their clock nets. The tree builder would put
# them on a macro tree of their own, clocked well ahead of the registers, so
# each is hung on the register tree once it is built, beside the register
# that stood nearest to it on the same clock net.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin_name {wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set place [center $inst]
    set nearest ""
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      set gap [distance $place [center [$sink getInst]]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $sink]
      }
    }
    if {$nearest eq ""} {
      continue
    }
    $iterm disconnect
    lappend sram_pins [list $iterm [lindex $nearest 1]]
  }
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# Build the trees with clock wires priced on their routing layer. The clock
# buffers are freed from the repairs' list for this step alone.
set_wire_rc -clock -layer $clock_wire_layer
unset_dont_use $clock_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
set_dont_use $clock_buffers

# Hang each SRAM clock pin on the register tree through a buffer of its own
# beside the pin, driven from the net two levels above the leaf that clocks
# its nearest register. Hung on the leaf itself, its long wire slowed every
# register on that leaf, and one level up the SRAM was still clocked after
# its registers, which costs hold buffers on all of its 200 inputs. Each
# clock pin loads 25 fF, so it gets a buffer alone.
set db [ord::get_db]
set index 0
foreach entry $sram_pins {
  lassign $entry iterm register
  set parent [$register getNet]
  # Stop below the net of the clock port, whose pin would then carry the
  # SRAM buffers' wires: in one requantizer that made the partition's clock
  # pin 33 fF and its arrival at the top 55 ps later
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    foreach pin [$parent getITerms] {
      if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] in $clock_buffers} {
        set above [[[$pin getInst] findITerm A] getNet]
        if {[llength [$above getBTerms]] == 0} {
          set parent $above
        }
        break
      }
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  puts "hung [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$parent getName] through [$net getName]"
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
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Report the tree and timing
report_clock_skew
report_clock_min_period
estimate_parasitics -placement
report_stage cts

save_checkpoint cts
