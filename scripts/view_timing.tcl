# Boundary timing of the partitions

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set session $::env(SESSION)

# Read the corner's libraries
# The SRAMs have a typical view only, which every corner reads.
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

# Open the result file
set reports $::env(REPORTS)
file mkdir $reports
set result [open $reports/result.txt w]
puts $result [join [list session $session $corner] \t]
puts $result [join {unit ps} \t]
puts "views: $session timing at the $corner corner"

# Check every input file
set inputs $::env(TIMING_INPUTS)
set views $::env(TIMING_VIEWS)
set top [lindex $inputs 0]
foreach {level kind netlist spef} $inputs {
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "$level has no $file"
    }
  }
  if {$kind ni {signoff routed}} {
    error "$level is not routed yet, so its views can't be checked"
  }
  puts "views: $level from the $kind layout: $netlist, $spef"
  puts $result [join [list input $level $kind $netlist $spef] \t]
}
foreach {level library} $views {
  if {![file exists $library]} {
    error "$level has no view $library"
  }
  puts "views: $level from its view $library"
  puts $result [join [list view $level $library] \t]
}

# Keep partition netlists out of views
if {$session eq "views" && [llength $inputs] != 4} {
  error "a session on the views reads the netlist of the top alone"
}

# Read the partitions' views
foreach {level library} $views {
  read_liberty $library
}

# Link the top
foreach {level kind netlist spef} $inputs {
  read_verilog $netlist
}
if {$session eq "flat"} {
  link_design -hier $top
} else {
  link_design $top
}
puts "views: linked $top, [llength [get_cells -hierarchical *]] cells"

# Find each partition's instances
set partitions $::env(PARTITIONS)
set instances [dict create]
foreach level $partitions {
  set found [get_cells -filter "ref_name == $level" *]
  if {![llength $found]} {
    error "$top holds no instance of $level"
  }
  foreach instance $found {
    set hierarchical [get_property $instance is_hierarchical]
    if {$hierarchical != ($session eq "flat")} {
      error "[get_full_name $instance] is [expr {$hierarchical ? "a netlist" : "a cell"}] in the $session session"
    }
  }
  dict set instances $level $found
  puts "views: $level at [join [lmap instance $found { get_full_name $instance }] {, }]"
}

# Read the parasitics
foreach {level kind netlist spef} $inputs {
  if {$level eq $top} {
    read_spef $spef
    continue
  }
  foreach instance [dict get $instances $level] {
    read_spef -path [get_full_name $instance] $spef
  }
}

# Check the annotation
# Tie cells hold constants, and their nets may have no parasitics.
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
puts "views: [llength $unannotated] loaded nets without parasitics[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"
puts $result [join [list unannotated [llength $unannotated]] \t]
if {[llength $unannotated]} {
  error "[llength $unannotated] loaded nets have no parasitics"
}

# Read the reference registers
set references [dict create]
set handle [open $::env(REFERENCES)]
while {[gets $handle line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict lappend references $clock $pin
  }
}
close $handle
if {![dict size $references]} {
  error "$::env(REFERENCES) names no reference register"
}
dict for {clock pins} $references {
  set pins [lsort -unique $pins]
  if {[llength $pins] != 1} {
    error "$::env(REFERENCES) names [llength $pins] reference registers of $clock"
  }
  dict set references $clock [lindex $pins 0]
  puts "views: budgets of $clock count from [lindex $pins 0]"
  puts $result [join [list reference $clock [lindex $pins 0]] \t]
}

# Copy the constraints with fixed references
# The constraints count the port budgets from the register nearest the mean
# clock arrival, which is a partition's own in the flat session and the top's
# with views. At the slow corner the two differ by up to 33 ps, so both
# sessions take the registers that the top's hand-off constraints name.
proc reference_of {clock} {
  if {![dict exists $::references $clock]} {
    error "the hand-off constraints name no reference register of $clock"
  }
  list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
}
set source [open $::env(SDC)]
set constraints [open $reports/[file tail $::env(SDC)] w]
set helpers 0
foreach line [split [read $source] \n] {
  puts $constraints $line
  if {[regexp {^source \S+/sdc\.tcl$} $line]} {
    puts $constraints "proc at_mean_arrival {clock} { ::reference_of \$clock }"
    incr helpers
  }
}
close $source
close $constraints
if {$helpers != 1} {
  error "$::env(SDC) sources the budget helper $helpers times, not once"
}

# Read the constraints
set ::clock_tree_built 1
read_sdc $reports/[file tail $::env(SDC)]
set_propagated_clock [all_clocks]

# Read the paths of a JSON report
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

# Pick the corner's check
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]

# Split each instance's pins
# A clock pin carries no data, but in a view every path out starts at it.
dict for {level found} $instances {
  set groups [dict create inputs {} outputs {}]
  foreach instance $found {
    set clocks {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend clocks [get_name $pin]
      } else {
        dict lappend groups inputs $pin
      }
    }
    dict lappend groups outputs {*}[get_pins -of_objects $instance -filter "direction == output"]
    puts $result [join [list clock_pins $level [get_full_name $instance] {*}[lsort $clocks]] \t]
  }

  # Report each group's worst paths
  dict for {group pins} $groups {
    if {![llength $pins]} {
      error "$level has no $group"
    }
    set file $reports/${level}_${group}.json
    report_checks -path_delay $delay -through $pins -format json > $file
    set paths [read_paths $file]
    if {![llength $paths]} {
      error "no $check paths cross the $group of $level"
    }
    set worst ""
    foreach path $paths {
      lassign $path clock start end slack
      puts $result [join [list group $level $group $check $clock [format %.1f $slack] $start $end] \t]
      if {$worst eq "" || $slack < [lindex $worst 3]} {
        set worst $path
      }
    }
    lassign $worst clock start end slack
    puts [format "views: %-11s %-7s %-5s worst %8.1f ps in %s, %s to %s" $level $group $check $slack $clock $start $end]
    puts $result [join [list worst $level $group $check [llength $pins] [format %.1f $slack] $clock $start $end] \t]
    report_checks -path_delay $delay -through $pins -fields {slew cap} > $reports/${level}_${group}.txt
  }
}

# Close the result file
puts $result end
close $result
puts "views: $session $corner done"
exit 0
