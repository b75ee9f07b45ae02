# Top level layout settings

source [file join [file dirname [info script]] common.tcl]

set design are_top
set grid_kind top
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}]
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : {}}]
set partition_cells {are_slice are_requant}

# Floorplan
set grid_origins {}
dict for {name place} $partitions {
  lappend grid_origins $name {*}[lrange $place 0 1]
}
lassign $die_size width height
set die_box [list 0 0 $width $height]
set core_width [expr {floor(($width - 2 * $partition_core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($height - 2 * $partition_core_margin) / $row_height) * $row_height}]
set core_box [list $partition_core_margin $partition_core_margin \
  [expr {$partition_core_margin + $core_width}] [expr {$partition_core_margin + $core_height}]]

# The edge strips and the channels hold short rows for port, memory and
# spine buffers, capped by taps, so only channels narrower than that are
# blocked. The east strip keeps 2.9 um of rows beside the requantizer's
# halo, where the hold buffers of the memory fabric inputs belong.
set min_row_width 2.5
set channel_block_width 2.5

# Macros: the partitions at their origins, and the top column's FIFOs. The
# header FIFOs stand in the column's south half, a pair at each side with
# pins facing in. The egress FIFOs stand in its north half, three along its
# east side facing the requantizer's egress pins and two along its west side.
set macro_masters {fakeregfile_64x64}
set macro_size {8.36 28.0}
lassign $top_column column_x column_y column_width column_height
set column_west $column_x
set column_east [expr {$column_x + $column_width - [lindex $macro_size 0]}]
# Stacked FIFOs keep four rows between their halos for the buffers that
# clock them, since their clock pins lie near their north ends
set stack [expr {[lindex $macro_size 1] + 2 * [lindex $macro_halo 1] + 1.08}]
proc snap_up {value} { expr {ceil($value / 0.048) * 0.048} }
proc snap_down {value} { expr {floor($value / 0.048) * 0.048} }
set header_low 20.16
set header_high [snap_up [expr {$header_low + $stack}]]
set egress_top [snap_down [expr {$column_y + $column_height - [lindex $macro_size 1]}]]
set egress_middle [snap_down [expr {$egress_top - $stack}]]
set egress_low [snap_down [expr {$egress_middle - $stack}]]
set macro_plan {}
dict for {name place} $partitions {
  lassign $place x y
  lappend macro_plan "^$name\$" $x $y R0
}
lappend macro_plan \
  {^u_header0\.} $column_west $header_low MY \
  {^u_header1\.} $column_west $header_high MY \
  {^u_header2\.} $column_east $header_low R0 \
  {^u_header3\.} $column_east $header_high R0 \
  {^u_egress\.g_bank\[0\]\.} $column_east $egress_top MY \
  {^u_egress\.g_bank\[1\]\.} $column_east $egress_middle MY \
  {^u_egress\.g_bank\[2\]\.} $column_east $egress_low MY \
  {^u_egress\.g_bank\[3\]\.} $column_west $egress_top MY \
  {^u_egress\.g_bank\[4\]\.} $column_west $egress_middle MY

# Pins
proc pin_plan {ports} {
  global partitions slice_pitch top_column height requant_size requant_bus_top
  set plan {}
  set order [port_pin_order]
  set count [llength $order]

  # Port data: bits 64k to 64k+63 rise under slice k at the x of its pins
  foreach port [lsearch -all -inline -regexp $ports {^d2d[0-3]_data\[}] {
    regexp {^d2d([0-3])_data\[([0-9]+)\]} $port -> index bit
    set slice [expr {$bit / 64}]
    set local "d2d${index}_data\[[expr {$bit % 64}]\]"
    set position [lsearch -exact $order $local]
    set origin [lindex [dict get $partitions u_slice$slice] 0]
    set layer [expr {$position % 2 ? "M5" : "M3"}]
    lappend plan [list $port south [expr {$origin + [port_pin_x $position $count]}] $layer]
  }

  # Header, valid, clock, reset and credit of port P under slice P, between
  # the data pins on the other layer
  foreach index {0 1 2 3} {
    set group [lsearch -all -inline -regexp $ports "^d2d${index}_(valid|scale|tag|type|clk|rst_n|credit)"]
    set group [lsort -dictionary $group]
    set origin [lindex [dict get $partitions u_slice$index] 0]
    set members [llength $group]
    set member 0
    foreach port $group {
      set position [expr {int(($member + 0.5) * $count / $members)}]
      set layer [expr {$position % 2 ? "M3" : "M5"}]
      lappend plan [list $port south [expr {$origin + [port_pin_x $position $count]}] $layer]
      incr member
    }
  }

  # Ring link above the top column
  lassign $top_column column_x column_y column_width
  set ring [lsearch -all -inline -regexp $ports {^ring_}]
  set plan [concat $plan [spread_pins $ring north [expr {$column_x + 0.5}] \
    [expr {$column_x + $column_width - 0.5}] {M3 M5}]]

  # Memory fabric straight across the east strip from the requantizer's pins
  set base [lindex [dict get $partitions u_requant] 1]
  set memory [lsearch -all -inline -regexp $ports {^mem_}]
  set plan [concat $plan [spread_pins $memory east [expr {$base + 1.0}] \
    [expr {$base + $requant_bus_top}] {M4 M6}]]

  # Core clock, reset and scan on the west edge
  set west [lsearch -all -inline -regexp $ports {^(core_|scan_)}]
  set plan [concat $plan [spread_pins $west west 5.0 [expr {$height - 5.0}] {M4 M6}]]
  return $plan
}

# Power grid: M5 and M6 over the top's own rows, M7 over the whole die and
# onto the partitions' M6 pins, M8 and M9 for power only. The drop is set by
# the nine SRAMs of the top column, so the column gets M7 at twice the pitch,
# and each SRAM gets M5 straps between the grid's own. The east strip gets its
# own M7 pair, since the die's M7 pitch leaves it none and its memory fabric
# buffers were fed along M5 alone. The M9 pairs start 3.2 um in, so that the
# last pair fits at the east edge.
set strap_m5 {width 0.12 spacing 0.36 pitch 2.88 offset 1.44}
set strap_m6 {pitch 2.304}
set macro_m5_width 0.216
set strap_m7 {width 0.544 spacing 0.256 pitch 5.4 offset 2.7}
set strap_m7_east {width 0.544 spacing 0.256 pitch 5.4 offset 236.76 count 1}
set strap_m7_column {width 0.544 spacing 0.256 pitch 5.4 offset 5.4 count 7}
set strap_m8 {width 1.6 spacing 1.6 pitch 6.4 offset 3.2}
set strap_m9 {width 1.6 spacing 1.6 pitch 25.6 offset 3.2}
set strap_m9_column {width 1.6 spacing 1.6 pitch 25.6 offset 19.2 count 1}
set cut_pitch_m6_m7 0.08
set cut_pitch_m8_m9 0.114
set supply_pin_layers {M9}
set feed_step 0.5
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Scan: the top's own chains, as the constraints time them
set scan_chains {
  d2d0_clk {0}
  d2d1_clk {1}
  d2d2_clk {2}
  d2d3_clk {3}
  ring_clk {4}
  core_clk {5 6 7 8 9}
}

# Placement
set place_density 0.60
set cell_padding 0

# Clock tree
# The register trees run two levels deeper here than in the slice, so the
# SRAM gates hang below the root's first buffers and still reach their
# macros ahead of the registers.
set sram_clock_depth 2

# Routing: never over the partitions on M6, which their views block
set route_layers $top_layers
set clock_layers {M4 M7}
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.2 M6 0.3 M7 0.2}

# Partition power at the top's drop analysis: each SRAM at 4 mW plus the
# logic power of the partition's own placed run, rounded up
set partition_power_w {are_slice 0.030 are_requant 0.060}

# Delay cells in front of early partition clock pins
set balance_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# Cells that the rebalance of an ECO on another revision's top may put in
# front of a partition clock pin: every buffer of the kit in each flavour,
# since a partition's latency moves by less than one delay cell's step
set rebalance_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f} {
  foreach vt {R L SL} {
    lappend rebalance_buffers BUFx${size}_ASAP7_75t_$vt
  }
}
