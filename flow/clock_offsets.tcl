# Clock offsets of the partitions' registers from the top's own, shared by
# the balance after the tree and the rebalance of an ECO on another
# revision's top

# The partitions' mean latencies, in ps, by cell, corner and clock, from the
# files written beside their slow views
proc read_latencies {libs} {
  set latencies {}
  foreach view $libs {
    set cell [string map {_slow.lib ""} [file tail $view]]
    foreach each {slow fast} {
      set handle [open [string map [list _slow.lib _$each.latency] $view]]
      foreach line [split [string trim [read $handle]] \n] {
        dict set latencies $cell $each [lindex $line 0] [lindex $line 1]
      }
      close $handle
    }
  }
  return $latencies
}
set partition_latency [read_latencies $partition_libs]

# Arrival of the rising clock edge at a pin, midway between early and late
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "balance: no arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  expr {($early + $late) / 2}
}

proc top_means {clock} {
  lmap corner {fast slow} { mean_clock_arrival $clock $corner }
}

# Offsets of a partition's registers from the top's own at both corners, in ps
proc partition_offsets {iterm clock} {
  global partition_latency top_mean
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  lmap corner {fast slow} mean $top_mean {
    expr {[rise_arrival $pin $clock $corner] + [dict get $partition_latency $cell $corner $clock] - $mean}
  }
}

# Hold is tightest at the fast corner, so the slow corner weighs half
proc balance_cost {offsets} {
  lassign $offsets fast slow
  expr {max(abs($fast), 0.5 * abs($slow))}
}

# Partition clock pins by clock, each a clock that the partition's view
# gives a mean latency for
proc partition_clock_pins {} {
  global partition_cells partition_latency
  set block [ord::get_db_block]
  set clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_cells} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set clock [[$iterm getMTerm] getName]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $partition_latency [[$inst getMaster] getName] fast $clock]} {
        dict lappend clock_pins $clock $iterm
      }
    }
  }
  return $clock_pins
}
