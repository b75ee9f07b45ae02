# Requantizer layout settings

source [file join [file dirname [info script]] common.tcl]

set design are_requant
set grid_kind partition
set partition_views {}
set partition_libs {}
set partition_cells {}

# Floorplan
set origin [lrange [dict get $partitions u_requant] 0 1]
set grid_origins [list u_requant {*}$origin]
lassign $requant_size width height
set die_box [list 0 0 $width $height]
set core_box [list $partition_core_margin $partition_core_margin \
  [expr {$width - $partition_core_margin}] [expr {$height - $partition_core_margin}]]
set utilization_target 51

# Macros
# The windows stand flush with the north core edge, so the memory buses and
# the sum inputs share the rows below them. Column K lies above slice K, with
# the inbound window of lane group K on its west side and the outbound window
# on its east side. The scale SRAMs take the west end, which pushes lane
# group 0's inbound window east of them.
set macro_masters {fakeregfile_128x64}
set macro_size $requant_sram_size
set macro_y $requant_sram_y
set column_west [lindex $core_box 0]
set column_east [expr {[lindex $slice_size 0] - $partition_core_margin - [lindex $macro_size 0]}]
set macro_step [expr {[lindex $macro_size 0] + 2 * [lindex $macro_halo 0]}]
set macro_plan [list \
  {^u_inbound\.u_scale_ram\.}  $column_west $macro_y MY \
  {^u_outbound\.u_scale_ram\.} [expr {$column_west + $macro_step}] $macro_y MY \
  {^u_inbound\.g_window\[0\]\.}  [expr {$column_west + 2 * $macro_step}] $macro_y MY \
  {^u_outbound\.g_window\[0\]\.} $column_east $macro_y R0]
foreach group {1 2 3} {
  set west [expr {$group * $slice_pitch + $column_west}]
  set east [expr {$group * $slice_pitch + $column_east}]
  lappend macro_plan "^u_inbound\\.g_window\\\[$group\\\]\\." $west $macro_y MY
  lappend macro_plan "^u_outbound\\.g_window\\\[$group\\\]\\." $east $macro_y R0
}

# Pins
proc pin_plan {ports} {
  global slice_pitch height requant_bus_top
  set plan {}

  # Sums from slice K enter straight above its sum pins
  foreach port [lsearch -all -inline -regexp $ports {^sum[0-3]_data}] {
    regexp {^sum([0-3])_data\[([0-9]+)\]} $port -> group bit
    set layer [expr {$bit % 2 ? "M5" : "M3"}]
    lappend plan [list $port south [expr {$group * $slice_pitch + [sum_pin_x $bit]}] $layer]
  }

  # Header pipe, residual credits, clock, reset and scan face the top column
  set control [lsearch -all -inline -regexp $ports {^(hdr_|res_|core_|scan_)}]
  set plan [concat $plan [spread_pins $control west 1.0 17.5 {M4 M6}]]

  # Egress bus runs straight into the egress FIFOs. It and the memory bus
  # keep below the SRAMs, which stand flush with the side core edges and
  # would shut in the M4 pins beside them.
  set egress [lsearch -all -inline -regexp $ports {^egr_}]
  set plan [concat $plan [spread_pins $egress west 18.5 $requant_bus_top {M4 M6}]]

  # Memory fabric on the east edge
  set memory [lsearch -all -inline -regexp $ports {^mem_}]
  set plan [concat $plan [spread_pins $memory east 1.0 $requant_bus_top {M4 M6}]]
  return $plan
}

# Power grid
set strap_m5 {width 0.12 spacing 0.36 pitch 2.88 offset 1.44}
set strap_m6 {pitch 2.304}
set supply_pin_layers {M6}
set feed_step 2.0

# Scan: chain numbers of each clock
set scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}}

# Placement
set place_density 0.62
set cell_padding 0

# Clock tree
# The register trees run two levels deeper here than in the slice, so the
# SRAM gates hang below the root's first buffers and still reach their
# macros ahead of the registers.
set sram_clock_depth 2

# Routing
set route_layers $partition_layers
set clock_layers {M4 M6}
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.2}
