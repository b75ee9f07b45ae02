# Rounding stage slack of a laid-out requantizer

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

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

# Check and read the layout
lassign $::env(ROUND_INPUT) kind netlist spef
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    error "the requantizer has no $file"
  }
}
set result [open $reports/result.txt w]
puts $result "session round $corner"
puts $result "unit ps"
puts $result "input are_requant $kind $netlist $spef"
puts "round: are_requant from the $kind layout: $netlist, $spef"
read_verilog $netlist
link_design are_requant
read_spef $spef

# Read the functional constraints with the clock tree as built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Collect the data pins of the rounding stage: the element and the error
# terms that each lane's rounding loads. The scan inputs are left out.
set pattern {u_round\.(element|\w+_s10)\M}
set pins {}
set registers 0
foreach cell [all_registers -edge_triggered] {
  if {![regexp $pattern [get_full_name $cell]]} {
    continue
  }
  incr registers
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] != $registers} {
  error "[llength $pins] data pins found on $registers rounding stage registers"
}
if {!$registers} {
  error "no rounding stage registers match $pattern"
}
puts "round: $registers rounding stage registers"
puts $result "registers $registers"

# Report the worst setup paths into them, and read the worst one's end and
# slack in seconds from the JSON report's own keys, two spaces in
report_checks -path_delay max -to $pins -group_path_count 5 -fields {slew cap fanout} > $reports/paths.txt
report_checks -path_delay max -to $pins -format json > $reports/worst.json
set handle [open $reports/worst.json]
set slack ""
set endpoint ""
while {[gets $handle line] >= 0} {
  if {$endpoint eq ""} {
    regexp {^  "endpoint": "([^"]*)"} $line -> endpoint
  }
  if {$slack eq ""} {
    regexp {^  "slack": ([-0-9.eE+]+)} $line -> slack
  }
}
close $handle
if {![string is double -strict $slack]} {
  error "no setup path reaches the rounding stage"
}
set slack [expr {$slack * 1e12}]
puts [format "round: worst setup slack %.1f ps at %s, %s corner" $slack $endpoint $corner]
puts $result [format "slack %.1f {%s}" $slack $endpoint]
puts $result "result [expr {$slack >= 0 ? "PASS" : "FAIL"}]"
close $result
exit [expr {$slack >= 0 ? 0 : 1}]
