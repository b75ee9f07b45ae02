# Synthesis of one level

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set threads [lindex $argv 2]
set rtl_dir [lindex $argv 3]
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
file mkdir $out_dir
puts "synthesis: $level from $rtl_dir into $out_dir with $threads threads"

# Read the slow corner libraries
# The standard cells come first because the first library sets the time unit (ps). The macros'
# views are in ns and are converted on reading.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Read the technology and cell abstracts for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Bar cells the layout can not use
# The platform's weak cells route badly. Flip-flops are kept to the rising-edge ones with a scan
# twin of the same output polarity (DFFHQN to SDFH), since the layout swaps them in place. The
# set-and-reset flop stays free for the reset synchronizers alone. Scan flops and clock gates come
# only from the scan swap or the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Read the RTL
# A partition is a black box in the top, which is built from its own netlist.
set sources [list $rtl_dir/are_pkg.sv]
foreach file [lsort [glob $rtl_dir/are_*.sv]] {
  if {$file ne "$rtl_dir/are_pkg.sv"} {
    lappend sources $file
  }
}
if {$level eq "are_top"} {
  read_rtl -top are_top -blackbox are_slice -blackbox are_requant {*}$sources
} else {
  read_rtl -top $level {*}$sources
}

# Keep the named modules apart, for a report of their own areas only
set keep_modules [lindex $argv 4]
if {$keep_modules ne ""} {
  set_keep_hierarchy {*}$keep_modules
}

# Keep every register of the RTL, as written
# Sign-off compares the final netlist with the RTL register by register, so constant or equal
# registers must stay and none may hold its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Constrain in the functional mode
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Leave room for placement
# Synthesis keeps no margin of its own, so the late cell derate is raised 5% above the sign-off one here.
set_timing_derate -late 1.10 -cell_delay

# Time the ports from the registers' clock edge
# Sign-off counts port budgets from the mean clock arrival at the registers. A zero latency takes
# the estimated clock tree out of port paths, which it would otherwise shorten by the tree's depth.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort high -stages $out_dir/stages

# Write the netlist and its constraints
write_netlist $out_dir/$level.v
file copy -force constraints/$level.func.sdc $out_dir/$level.func.sdc
file copy -force constraints/$level.shift.sdc $out_dir/$level.shift.sdc
write_register_record $out_dir/registers.tsv

# Report area, cells and slack
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 8 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt

# Report the worst slack of each clock
# These figures take ideal clocks and wires by fan-out, before any buffering, so they read lower
# than the estimate of the layout that synthesis builds for.
set slack_file [open $out_dir/clock_slack.txt w]
puts $slack_file "# worst setup slack in ps at each clock's register inputs, ideal clocks, before buffering"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set endpoints [all_registers -clock $name -data_pins]
  if {[llength $endpoints] == 0} {
    puts $slack_file "$name -"
    continue
  }
  set worst 1e30
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  puts $slack_file [format "%s %.1f" $name $worst]
}
close $slack_file

# Report the worst slack into each rounding stage of the requantizer's lanes
# The rounding stage loads the element and the terms of the error, and the residual stage after it
# loads the residual.
if {$level eq "are_requant"} {
  set stages {rounding {u_round\.(element|\w+_s10)\M} residual {u_round\.residual\M}}
  set stage_file [open $out_dir/round_slack.txt w]
  puts $stage_file "# worst setup slack in ps into the lanes' rounding stages, ideal clocks, before buffering"
  set worst_pins {}
  foreach {stage pattern} $stages {
    set worst 1e30
    set endpoint -
    set worst_pin {}
    foreach pin [all_registers -clock core_clk -data_pins] {
      set name [get_full_name $pin]
      if {![regexp $pattern $name]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
        set endpoint $name
        set worst_pin $pin
      }
    }
    puts $stage_file [format "%s %.1f %s" $stage $worst $endpoint]
    lappend worst_pins $worst_pin
  }
  close $stage_file
  report_checks -to $worst_pins -path_count 2 > $out_dir/round_paths.txt
}

# Count cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set vt_file [open $out_dir/vt_share.txt w]
dict for {flavour count} $counts {
  puts $vt_file [format "%-6s %7d" $flavour $count]
}
if {$total > 0} {
  puts $vt_file [format "SLVT share %.1f%% of %d standard cells" [expr {100.0 * [dict get $counts SL] / $total}] $total]
}
close $vt_file
puts "synthesis: $level done"
