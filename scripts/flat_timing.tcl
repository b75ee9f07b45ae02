# Flat timing across the levels

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)

# Read the libraries of the corner; the SRAMs have a typical view only
set suffix [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Estimate the wires of a placed level and write its netlist, then stop.
# The estimate needs the libraries for its units alone.
if {$::env(FLAT_STEP) eq "estimate"} {
  read_db $::env(DATABASE)
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
  if {![file exists $::env(SPEF)]} {
    error "no parasitics were written for $::env(DATABASE)"
  }
  puts "flat: estimated the wires of $::env(DATABASE)"
  exit 0
}

# Open the session's result file
set mode $::env(MODE)
set reports $::env(REPORTS)
file mkdir $reports
set result [open $reports/result.txt w]
puts $result "session $mode $corner"
puts $result "unit ps"
puts "flat: $mode mode at the $corner corner"

# Check the inputs of every level, the top first
set inputs $::env(FLAT_INPUTS)
set top [lindex $inputs 0]
set clock_tree 1
foreach {level kind netlist spef} $inputs {
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "$level has no $file"
    }
  }
  puts "flat: $level from the $kind layout: $netlist, $spef"
  puts $result "input $level $kind $netlist $spef"
  if {$kind eq "place"} {
    set clock_tree 0
  }
}

# Link the top with every partition as its netlist
foreach {level kind netlist spef} $inputs {
  read_verilog $netlist
}
link_design -hier $top
puts "flat: linked $top, [llength [get_cells -hierarchical *]] cells"

# Read the parasitics, each partition's at every instance of it
set partitions {}
foreach {level kind netlist spef} $inputs {
  if {$level eq $top} {
    read_spef $spef
    continue
  }
  set instances [get_cells -filter "ref_name == $level" *]
  if {![llength $instances]} {
    error "$top holds no instance of $level"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend partitions [get_full_name $instance]
  }
}
puts "flat: partitions [join $partitions {, }]"

# Check that every loaded net has parasitics. Tie cells hold constants, and
# the estimate of a placed level leaves their nets out.
report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
set handle [open $reports/unannotated.txt]
set unannotated {}
while {[gets $handle line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "the driver $name in $reports/unannotated.txt was not found"
  }
  set cell [get_property [get_property $pin instance] ref_name]
  if {![string match TIE* $cell] && [llength [get_pins -of_objects [get_property $pin net]]] > 1} {
    lappend unannotated $name
  }
}
close $handle
puts "flat: [llength $unannotated] loaded nets without parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"
puts $result "unannotated [llength $unannotated]"
set failures [expr {[llength $unannotated] > 0}]

# Find each group of port registers by its connections, before case analysis
# can cut the paths of one mode
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_property $cell is_sequential] && ![get_property $cell is_macro]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  return $pins
}
set slices [lsearch -all -inline -glob $partitions *slice*]
set requant [lsearch -all -inline -glob $partitions *requant*]
set port_groups [dict create]
foreach slice $slices {
  dict lappend port_groups slice_sum_outputs \
    {*}[clock_pins [get_fanin -to [get_pins $slice/sum_data*] -startpoints_only -only_cells]]
  dict lappend port_groups slice_pop_inputs \
    {*}[clock_pins [get_fanout -from [get_pins $slice/pop_*] -endpoints_only -only_cells]]
}
foreach instance $requant {
  dict lappend port_groups requant_sum_inputs \
    {*}[clock_pins [get_fanout -from [get_pins $instance/sum*_data*] -endpoints_only -only_cells]]
}

# Count the port budgets from the top's own registers
# The budget helper takes the register nearest the mean arrival of all the
# registers that it sees, which flat are mostly the partitions'. The top's
# sign-off reads its partitions as blocks and picks among its own registers
# at its corner, so this session makes the same choice.
proc top_reference {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string first / [get_full_name $cell]] >= 0 || [get_property $cell is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
    }
  }
  if {![llength $arrivals]} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap each $arrivals { lindex $each 1 }]] / [llength $arrivals]}]
  set ranked [lmap each $arrivals { list [expr {abs([lindex $each 1] - $mean)}] [lindex $each 0] }]
  set label [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  dict set ::references $clock $label
  return [list -clock $clock -reference_pin [get_pins $label]]
}
set ::references {}
set source [open $::env(SDC)]
set constraints [open $reports/[file tail $::env(SDC)] w]
set helpers 0
foreach line [split [read $source] \n] {
  puts $constraints $line
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    puts $constraints "proc at_mean_arrival {clock} { ::top_reference \$clock }"
    incr helpers
  }
}
close $source
close $constraints
if {$helpers != 1} {
  error "$::env(SDC) sources the budget helper $helpers times, not once"
}

# Read the constraints of the mode as sign-off does, with clocks propagated
# through the built trees
set ::clock_tree_built $clock_tree
read_sdc $reports/[file tail $::env(SDC)]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
  puts $result "clocks propagated"
} else {
  puts "flat: a level has no clock tree yet, so clocks stay ideal"
  puts $result "clocks ideal"
}

# Take the timer's options from the tool include
set flat_timing_options {}
set flat_timing_second_view {}
if {[info exists ::env(TIMING_OPTIONS)] && $::env(TIMING_OPTIONS) ne ""} {
  source $::env(TIMING_OPTIONS)
}
foreach command $flat_timing_options {
  eval $command
}
puts $result "options [join $flat_timing_options {; }]"

# Read the group, start, end and slack in ps of each path in a JSON report.
# The report's own keys stand two spaces in, and the keys of its pins deeper.
proc read_paths {file} {
  set handle [open $file]
  set fields {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^  "(path_group|startpoint|endpoint|slack)": "?([^"]*)"?,?$} $line -> key value]} {
      lappend fields $key $value
    }
  }
  close $handle
  set paths {}
  foreach {key1 group key2 start key3 end key4 slack} $fields {
    if {"$key1 $key2 $key3 $key4" ne "path_group startpoint endpoint slack" || ![string is double -strict $slack]} {
      error "$file could not be read"
    }
    lappend paths [list $group $start $end [expr {$slack * 1e12}]]
  }
  return $paths
}

# Report the worst slack of every path group and the worst paths through
# partition pins
set boundary [get_pins [lmap instance $partitions { string cat $instance /* }]]
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 1 -format json > $reports/${check}_worst.json
  set paths [read_paths $reports/${check}_worst.json]
  if {![llength $paths]} {
    error "no $check paths were found"
  }
  foreach path $paths {
    lassign $path group start end slack
    puts [format "flat: %-5s %-14s worst %8.1f ps, %s to %s" $check $group $slack $start $end]
    puts $result [format "slack %s {%s} %.1f" $check $group $slack]
    if {$slack < 0} {
      incr failures
    }
  }

  report_checks -path_delay $delay -through $boundary -group_path_count 3 -format json \
    > $reports/${check}_crossing.json
  foreach path [read_paths $reports/${check}_crossing.json] {
    lassign $path group start end slack
    puts [format "flat: %-5s %-14s crossing %8.1f ps, %s to %s" $check $group $slack $start $end]
    puts $result [format "crossing %s {%s} %.1f {%s} {%s}" $check $group $slack $start $end]
  }
}

# Report the worst slack of the timer's second view beside the figures
if {[llength $flat_timing_second_view]} {
  foreach command $flat_timing_second_view {
    eval $command
  }
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -group_path_count 1 -format json > $reports/${check}_second_view.json
    set paths [lsort -real -index 3 [read_paths $reports/${check}_second_view.json]]
    if {![llength $paths]} {
      error "no $check paths were found with [join $flat_timing_second_view {; }]"
    }
    lassign [lindex $paths 0] group start end slack
    puts [format "flat: %-5s with %s, worst %8.1f ps, %s to %s" $check [join $flat_timing_second_view {; }] $slack $start $end]
    puts $result [format "second_view %s %.1f {%s} {%s}" $check $slack $start $end]
  }
  foreach command $flat_timing_options {
    eval $command
  }
}

# Record each reference register and its clock arrival, midway between the
# early and the late one
dict for {clock label} $::references {
  set pin [get_pins $label]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock reaches the reference register $label"
  }
  puts [format "flat: budgets of %s count from %s, clock arrival %.1f ps" $clock $label [expr {($early + $late) / 2.0}]]
  puts $result [format "reference %s {%s} %.1f %.1f %.1f" $clock $label [expr {($early + $late) / 2.0}] $early $late]
}

# Record each partition's own reference registers and their clock
# arrivals, early and late. A signed-off layout takes those of its sign-off
# run at this corner, and a routed one those of its final constraints.
foreach {level kind netlist spef} $inputs {
  if {$level eq $top} {
    continue
  }
  set folder [file dirname $netlist]
  set candidates [list [file join $folder .. timing $mode $suffix effective.sdc] [file join $folder final.sdc]]
  set constraints ""
  foreach candidate $candidates {
    if {[file exists $candidate]} {
      set constraints $candidate
      break
    }
  }
  if {$constraints eq ""} {
    error "$level has none of [join $candidates {, }]"
  }
  puts "flat: reference registers of $level from $constraints"
  set handle [open $constraints]
  set named [dict create]
  while {[gets $handle line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set named $clock $pin
    }
  }
  close $handle
  if {![dict size $named]} {
    error "$constraints names no reference register"
  }
  foreach instance [get_cells -filter "ref_name == $level" *] {
    set instance [get_full_name $instance]
    dict for {clock pin} $named {
      set reference [get_pins $instance/$pin]
      set early [get_property $reference arrival_min_rise]
      set late [get_property $reference arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no clock reaches $instance/$pin"
      }
      puts $result [format "partition_reference %s %s {%s} %.1f %.1f" $instance $clock $pin $early $late]
    }
  }
}

# Report the worst path to every end of each class of boundary paths
set boundary_classes {
  die_port_inputs  {d2d*_valid d2d*_data} {u_slice*/d2d*_valid u_slice*/d2d*_data*} {}
  port_controls    {} {u_slice*/d2d*_accept u_slice*/d2d*_clear u_slice*/d2d*_rst_n} {}
  credit_outputs   {} {} {d2d*_credit}
  ring_outputs     {} {} {ring_valid ring_type ring_tag ring_scale ring_data}
  ring_credit      {ring_credit} {} {}
  fabric_inputs    {mem_in_valid mem_in_data mem_out_ready} {u_requant/mem_*} {}
  fabric_outputs   {} {u_requant/mem_*} {mem_in_ready mem_out_valid mem_out_data}
  scan_inputs      {scan_in} {} {}
  scan_enable      {scan_en} {} {}
  scan_outputs     {} {} {scan_out}
  lane_sums        {} {u_requant/sum*_data*} {}
  header_pipe      {} {u_requant/hdr_* u_requant/core_rst_n} {}
  pop_control      {} {u_slice*/pop_* u_slice*/core_rst_n} {}
  egress_writes    {} {u_requant/egr_*} {}
  residual_credits {} {u_requant/res_*} {}
}
file mkdir $reports/classes
foreach {name from through to} $boundary_classes {
  set selection {}
  if {$from ne ""} {
    lappend selection -from [get_ports $from]
  }
  if {$through ne ""} {
    lappend selection -through [get_pins $through]
  }
  if {$to ne ""} {
    lappend selection -to [get_ports $to]
  }
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay {*}$selection -group_path_count 5000 -endpoint_path_count 1 \
      -format json > $reports/classes/${name}_$check.json
    set paths [read_paths $reports/classes/${name}_$check.json]
    if {![llength $paths]} {
      puts [format "flat: %-5s %-16s no paths" $check $name]
      puts $result [format "class %s %s none" $check $name]
      continue
    }
    set worst [lindex [lsort -real -index 3 $paths] 0]
    puts [format "flat: %-5s %-16s %5d ends, worst %8.1f ps, %s to %s" $check $name [llength $paths] \
      [lindex $worst 3] [lindex $worst 1] [lindex $worst 2]]
    puts $result [format "class %s %s %d %.1f" $check $name [llength $paths] [lindex $worst 3]]
  }
}

# Hold the clock arrival at each group of port registers, across the
# partitions, to the group's mean as sign-off holds a level's port registers
# (5% of the period or 30 ps, whichever is larger). An arrival is taken
# midway between the early and the late one.
dict for {name pins} $port_groups {
  if {![llength $pins]} {
    error "no port registers were found for $name"
  }
  if {!$clock_tree} {
    puts "flat: skew $name not measured, with ideal clocks"
    puts $result "skew $name none"
    incr failures
    continue
  }
  set arrivals {}
  set periods {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no clock reaches [get_full_name $pin]"
    }
    lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    foreach clock [get_property $pin clocks] {
      lappend periods [get_property $clock period]
    }
  }
  set bound [expr {max(0.05 * [tcl::mathfunc::min {*}$periods], 30.0)}]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst 0.0
  set worst_pin ""
  set by_partition [dict create]
  dict for {pin arrival} $arrivals {
    dict lappend by_partition [lindex [split $pin /] 0] $arrival
    if {abs($arrival - $mean) > $worst} {
      set worst [expr {abs($arrival - $mean)}]
      set worst_pin $pin
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  set means [lmap {partition times} $by_partition {
    format "%s %.1f" $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }]
  puts [format "flat: skew %s, %d registers, mean %.1f ps (%s), spread %.1f ps, worst %.1f ps from the mean at %s, bound %.1f ps" \
    $name [llength $pins] $mean [join $means {, }] $spread $worst $worst_pin $bound]
  puts $result [format "skew %s %.1f %.1f %.1f %d {%s}" $name $worst $bound $spread [llength $pins] $worst_pin]
  if {$worst > $bound} {
    incr failures
  }
}

# Write the verdict
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts $result "result $verdict $failures"
close $result
puts "flat: $mode $corner $verdict, $failures failures"
exit [expr {$failures ? 1 : 0}]
