# Scan flop swap

source $::env(FLOW_DIR)/load.tcl
load_checkpoint pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# Swap each plain flop for its scan twin. The twin has only QN, like the
# flop it replaces, and no flop with an asynchronous reset has a twin, so the
# reset synchronisers keep their own cells and stay out of the chains.
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} $master]} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend kept "[$inst getName] ($master)"
  }
}
set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "swapped $swapped flops for scan flops"
foreach name $kept {
  puts "kept out of scan: $name"
}

global_connect
save_checkpoint scan_swap
