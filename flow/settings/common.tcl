# Chiplet floorplan and shared settings

# Floorplan
# Origins of every partition lie on this grid, the least common multiple of
# the routing pitches and of the M6 reservation period.
set grid_um 0.576
set site_width 0.054
set row_height 0.27
set die_size {241.3 206.6}
# Heights follow the synthesized cell area at the starting utilization
# (slice 53%, requantizer 51%), and the die grows to hold them.
set slice_size {41.472 97.2}
set slice_pitch 48.384
set requant_size {186.624 95.58}
set partitions [dict create \
  u_slice0  [list 50.112  4.608   are_slice] \
  u_slice1  [list 98.496  4.608   are_slice] \
  u_slice2  [list 146.88  4.608   are_slice] \
  u_slice3  [list 195.264 4.608   are_slice] \
  u_requant [list 50.112  108.864 are_requant]]
set top_column {1.728 4.608 41.472 199.6}

set max_channel 12.0
set partition_core_margin 0.54

# The requantizer's SRAMs stand three rows below its north core edge, where
# the buffers that clock them sit beside their clock pins, and its memory and
# egress buses cross its side edges below them
set requant_sram_size {8.36 33.6}
set requant_sram_clearance 1.44
set requant_sram_y [expr {floor(([lindex $requant_size 1] - $partition_core_margin \
  - [lindex $requant_sram_size 1] - $requant_sram_clearance) / 0.048) * 0.048}]
set requant_bus_top [expr {$requant_sram_y - 1.0}]

# Macros
set macro_halo {1.08 0.54}

# Strip along each SRAM's pin edge, width in microns and greatest density in percent
set macro_pin_room {4.32 30}

# Strip along each SRAM's pin edge kept free of M5 wires, in microns
set m5_pin_clearance 0.4

# Row pieces shorter than this beside a macro get no tap, so they are
# dropped, and channels between macros narrower than this are blocked
set min_row_width 14.0
set channel_block_width 14.0

# Taps: the kit allows 30 um from any cell to a tap along its well
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance_um 25

# Pins
# Sum bits leave the slice's north edge and enter the requantizer's south
# edge at the same x, and port data bits rise from the die's south pins at
# the same x, so the top joins them with straight wires.
set acc_width [apply {{} {
  set handle [open [file join [file dirname [info script]] .. .. rtl are_pkg.sv]]
  regexp {ACC_WIDTH = ([0-9]+)} [read $handle] -> width
  close $handle
  return $width
}}]
set sum_bits [expr {8 * ($acc_width + 2)}]
set sum_span {9.5 32.0}
set port_data_span {0.6 40.872}

proc sum_pin_x {bit} {
  global sum_bits sum_span
  lassign $sum_span low high
  return [expr {$low + ($high - $low) * ($bit + 0.5) / $sum_bits}]
}

# Lane by lane, bit by bit, the four ports side by side, valid pins in the middle
proc port_pin_order {} {
  set order {}
  for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
      foreach port {0 1 2 3} {
        lappend order "d2d${port}_valid"
      }
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      foreach port {0 1 2 3} {
        lappend order "d2d${port}_data\[[expr {8 * $lane + $bit}]\]"
      }
    }
  }
  return $order
}

proc port_pin_x {index count} {
  global port_data_span
  lassign $port_data_span low high
  return [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
}

# Spread ports evenly along part of one edge, in name order, alternating layers
proc spread_pins {names edge low high layers} {
  set names [lsort -dictionary $names]
  set count [llength $names]
  set plan {}
  set index 0
  foreach name $names {
    set position [expr {$low + ($high - $low) * ($index + 0.5) / $count}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lappend plan [list $name $edge $position $layer]
    incr index
  }
  return $plan
}

# Power grid
# Drop budgets are shares of the supply at the typical corner.
set supply_volts 0.7
set sram_power_w 0.004
set ir_share_partition 1.0
set ir_share_top 2.0

# Feed points of the top: pad-wide groups every 25 um along each M9 strap
set feed_pitch 25.0
set feed_pad_width 2.0

# Scan
set scan_max_flops 600
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_fanout 24
set sync_first_stage {*sync_stage1* *reset_stage1*}

# Placement and repairs
# Repairs never take the platform's weak sizes, the scan and gating cells,
# which only their own steps add, the flop that has no scan twin, or SLVT,
# which synthesis and the clock tree alone spend.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# Buffer between a port and the logic it meets, and the delay cells of no
# more area that take its place where hold asks for delay, fastest first
set port_buffer BUFx4_ASAP7_75t_R
set port_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Setup margin of the repair at placement, in ps; ideal clocks leave out
# the skew of the tree to come
set place_setup_margin 10

# Clock tree
# Sign-off holds clock pins to 60 ps of slew at the typical corner, and the
# tree is built at the slow one, so it aims lower. The tree takes SLVT
# buffers, a few hundred cells within the 35% share, because every path
# between two branches loses 10% of the latency below their split to the
# 5% derates.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30
set clock_sink_slew 50
set clock_wire_layer M5

# SRAM clock gates
# Each gate drives its macro's 25 fF clock pin alone. ICGx8DC switches it in
# 14 ps at FF where ICGx2 takes 32, and a BUFx16f drives the long wire to
# the gate with a sharp edge, since a BUFx4 there left the slice's write
# gates 18 ps behind their registers. Both hang this many levels below the
# clock port: 0 is the port's own net, and 1 the root buffer's output.
set sram_clock_gate ICGx8DC_ASAP7_75t_SL
set sram_clock_buffer BUFx16f_ASAP7_75t_SL
set sram_clock_depth 1

# Repairs after the tree, in ps. Hold is repaired at the fast corner with a
# margin, because flat timing reads hold inside a partition a few ps worse
# and sign-off read it up to 3.7 ps worse than the router after an ECO.
# Only the ends short of the margin are repaired.
set setup_margin 5
set hold_margin 8
set eco_hold_margin 8

# Whether the setup repair after the tree may rebuild logic
set cts_setup_rebuilds 1

# Routing
# Rows are filled with plain fillers only, since decaps placed after routing
# can break spacing to the wires
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set antenna_margin 10
set partition_layers {M2 M6}
set top_layers {M2 M7}

# M6 reservation: the track at 0.144 um plus every 0.192 um is kept free for
# the chiplet's pass-through wires, at every level and over the whole die.
set reserved_layer M6
set reserved_offset 0.144
set reserved_period 0.192
set reserved_width 0.032

# M6 supply straps: VDD and VSS on the two free tracks of one reserved period
# in every strap pitch, a row clear of the core's south and north edges,
# where the M5 straps end. Gives the centres in microns, VDD then VSS.
proc m6_strap_rows {core_ly core_uy pitch} {
  global reserved_offset reserved_period row_height
  set periods [expr {ceil(($core_ly + $row_height - $reserved_offset) / $reserved_period)}]
  set first [expr {$reserved_offset + $periods * $reserved_period + $reserved_period / 3.0}]
  set rows {}
  for {set center $first} {$center + $reserved_period < $core_uy - $row_height} \
      {set center [expr {$center + $pitch}]} {
    lappend rows $center [expr {$center + $reserved_period / 3.0}]
  }
  return $rows
}

# Pictures, microns a pixel
set picture_resolution 0.1
