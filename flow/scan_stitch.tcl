# Scan chain stitching

source $::env(FLOW_DIR)/load.tcl
load_checkpoint global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect scan flops by clock domain
set domains [dict create]
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    incr unclocked
    continue
  }
  dict lappend domains $clock $inst
}
if {$unclocked > 0} {
  error "$unclocked scan flops have no clock port"
}

# Every domain needs chains of its own
dict for {clock insts} $domains {
  if {![dict exists $scan_chains $clock]} {
    error "no scan chain for clock $clock"
  }
}

# Order flops branch by branch of the clock tree, each branch being the
# flops behind one clock gate or those on the ungated net, and cut the
# chains from that one order. A shift path between two branches loses 10% of
# their latency below the split to the derates, and with chains in stripes
# across the level such links took about 1,100 hold buffers in the
# requantizer. A branch is ordered in bands of distance from the edge that
# holds the scan ports, alternating direction in each band, and branches
# follow one another away from that edge, so neighbours in a chain are
# neighbours in the layout but for a few links between branches.
proc order_chains {insts chains edge band} {
  global die_box dbu
  lassign $die_box die_lx die_ly die_ux die_uy
  set branches [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    switch $edge {
      north { set item [list $inst $x [expr {$die_uy - $y}]] }
      south { set item [list $inst $x $y] }
      west  { set item [list $inst $y $x] }
      east  { set item [list $inst $y [expr {$die_ux - $x}]] }
    }
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $item
  }

  # Branches in order of their mean distance from the edge
  set keyed {}
  dict for {net items} $branches {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 2]}]
    }
    lappend keyed [list $net [expr {$sum / [llength $items]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $keyed] {
    lappend order {*}[serpentine [dict get $branches [lindex $entry 0]] $band 0]
  }

  # Cut the chains
  set count [llength $order]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend result [lrange $order [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  }
  return $result
}

# Sort by bands of distance from the edge, alternating direction in each band
proc serpentine {items band back} {
  set keyed {}
  foreach item $items {
    lassign $item inst across distance
    set row [expr {int($distance / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$across : $across}]]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 {*}[expr {$back ? "-decreasing" : ""}] $keyed]
  return [lmap item $keyed {lindex $item 0}]
}

# Edge of the die that holds a port
proc port_edge {name} {
  global block die_box dbu
  lassign $die_box die_lx die_ly die_ux die_uy
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list north [expr {$die_uy - $y}] south [expr {$y - $die_ly}] \
    west [expr {$x - $die_lx}] east [expr {$die_ux - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Keep a synchroniser's first stage off the end of a chain
proc protect_chain_end {chain} {
  global sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set name [[lindex $chain $index] getName]
    set first_stage 0
    foreach pattern $sync_first_stage {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    error "chain holds only synchroniser first stages"
  }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

# Remove a driver, and the tie or buffers behind it, once it drives nothing
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      remove_unloaded [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# Drive a scan output port from the last flop through a buffer; synthesis
# left it tied low
proc drive_scan_out {port source_net near} {
  global block db
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    remove_unloaded $inst
  }
  set name [string map {[ _ ] {}} "scan_out_buf_$port"]
  set buffer [odb::dbInst_create $block [$db findMaster $::scan_buffer] $name]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$near getBBox] xMin] [[$near getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# Stitch every chain and write the chain list
set list_file [open $build/scan_chains.txt w]
puts $list_file "# Scan chains of $design, written by flow/scan_stitch.tcl"
puts $list_file "# chain clock scan_in scan_out flops; each flop inverts (QN)"
set band [expr {10 * $row_height}]
set loads {}
dict for {clock indices} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "no scan flops on clock $clock"
  }
  set insts [dict get $domains $clock]
  set edge [port_edge "scan_in\[[lindex $indices 0]\]"]
  set chains [order_chains $insts [llength $indices] $edge $band]
  foreach index $indices chain $chains {
    set chain [protect_chain_end $chain]
    if {[llength $chain] > $scan_max_flops} {
      error "chain $index on $clock holds [llength $chain] flops"
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      lappend loads [$inst findITerm SE]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }
    drive_scan_out "scan_out\[$index\]" $previous [lindex $chain end]
    puts $list_file "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
      puts $list_file "  [$inst getName]"
    }
    puts "stitched chain $index on $clock: [llength $chain] flops"
  }
}
close $list_file

# Build the scan enable tree from runs of neighbouring flops in chain order
proc buffer_loads {net loads level} {
  global block db scan_buffer scan_fanout
  set groups {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_fanout} {
    lappend groups [lrange $loads $first [expr {$first + $scan_fanout - 1}]]
  }
  set inputs {}
  set index 0
  foreach group $groups {
    set name "scan_en_l${level}_$index"
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "${name}_buf"]
    set branch [odb::dbNet_create $block $name]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lappend ::old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $branch
      set box [[$iterm getInst] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    [$buffer findITerm Y] connect $branch
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}
set scan_en [$block findNet scan_en]
set old_nets {}
set level 0
while {[llength $loads] > $scan_fanout} {
  set loads [buffer_loads $scan_en $loads $level]
  incr level
}
puts "scan_en tree: $level levels"

# Remove the buffers that placement had put on scan_en, now unloaded
set removed 0
foreach net [lsort -unique $old_nets] {
  if {$net eq $scan_en || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  remove_unloaded [[lindex [$net getITerms] 0] getInst]
  incr removed
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "removed $removed earlier scan_en branches"

global_connect
save_checkpoint scan_stitch
