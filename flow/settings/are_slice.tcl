# Lane slice layout settings

source [file join [file dirname [info script]] common.tcl]

set design are_slice
set grid_kind partition
set partition_views {}
set partition_libs {}
set partition_cells {}

# Floorplan
set grid_origins {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend grid_origins $name {*}[lrange [dict get $partitions $name] 0 1]
}
lassign $slice_size width height
set die_box [list 0 0 $width $height]
set core_box [list $partition_core_margin $partition_core_margin \
  [expr {$width - $partition_core_margin}] [expr {$height - $partition_core_margin}]]
set utilization_target 53

# Macros
# Two lane FIFOs stand at each side edge with their pins facing the lane
# logic between them. They sit above a strip of rows along the south edge
# that holds the port write registers, under the pins they come from.
set macro_masters {fakeregfile_64x64}
set macro_size {8.36 28.0}
set fifo_west [lindex $core_box 0]
set fifo_east [expr {[lindex $core_box 2] - [lindex $macro_size 0]}]
set fifo_low 10.368
set fifo_high [expr {ceil(($fifo_low + [lindex $macro_size 1] + 2 * [lindex $macro_halo 1]) / 0.048) * 0.048}]
set macro_plan [list \
  {^u_fifo0\.} $fifo_west $fifo_low MY \
  {^u_fifo1\.} $fifo_west $fifo_high MY \
  {^u_fifo2\.} $fifo_east $fifo_low R0 \
  {^u_fifo3\.} $fifo_east $fifo_high R0]

# Pins
proc pin_plan {ports} {
  global width
  set plan {}

  # Port data and valid rise from the die's south pins under their lanes
  set order [port_pin_order]
  set index 0
  foreach port $order {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    lappend plan [list $port south [port_pin_x $index [llength $order]] $layer]
    incr index
  }

  # Sums leave the north edge straight under the requantizer's sum pins
  foreach port [lsearch -all -inline -regexp $ports {^sum_data}] {
    regexp {\[([0-9]+)\]} $port -> bit
    set layer [expr {$bit % 2 ? "M5" : "M3"}]
    lappend plan [list $port north [sum_pin_x $bit] $layer]
  }

  # Core side of the spine: pop bundle, core clock and reset, scan
  set core [lsearch -all -inline -regexp $ports {^(pop_|core_|scan_)}]
  set plan [concat $plan [spread_pins $core north 0.6 9.0 {M3 M5}]]

  # Port side of the spine: port clocks, resets, accept and clear
  set port [lsearch -all -inline -regexp $ports {^d2d[0-3]_(clk|rst_n|accept|clear)$}]
  set plan [concat $plan [spread_pins $port north 32.5 [expr {$width - 0.6}] {M3 M5}]]
  return $plan
}

# Power grid
# Each lane FIFO gets M5 straps between the grid's own, as the top's SRAMs
# do. Its 4 mW otherwise reaches M6 through the two or three straps that
# cross its pins, and the slice's worst drop lay on a FIFO.
set strap_m5 {width 0.12 spacing 0.36 pitch 2.88 offset 1.44}
set strap_m6 {pitch 2.304}
set macro_m5_width 0.216
set supply_pin_layers {M6}
set feed_step 2.0

# Scan: chain numbers of each clock, as the constraints time them
set scan_chains {
  d2d0_clk {0}
  d2d1_clk {1}
  d2d2_clk {2}
  d2d3_clk {3}
  core_clk {4 5 6 7}
}

# Placement
set place_density 0.65
set cell_padding 0

# Clock tree
# The port clocks' trees are two levels deep here, so the SRAM gates' buffers
# take the clock port's net itself, beside the root buffer, to clock the lane
# FIFOs ahead of the write registers.
set sram_clock_depth 0

# The lane adders come a few ps short after the tree. Rebuilding their logic
# there grew the slice's cells by 3%, where sizing and buffers close them.
set cts_setup_rebuilds 0

# Routing
set route_layers $partition_layers
set clock_layers {M4 M6}
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}
