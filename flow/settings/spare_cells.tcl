# Spare cell plan

# Every group holds these cells, by kind, master, count and the input pins
# tied high. Each gate's inputs sit at the non-controlling value of its
# output stage (NAND2 and OAI22 high, the rest low), so a gate that a fix
# uses with fewer inputs keeps the others as they are. The flops have no
# clock and no scan. There is no two-input mux in the library: AO22 with a
# spare inverter on the select serves as one.
set spare_prefix spare_
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_cells {
  nand NAND2x1_ASAP7_75t_R 2 {A B}
  nor  NOR2x1_ASAP7_75t_R  2 {}
  inv  INVx1_ASAP7_75t_R   2 {}
  xor  XOR2x1_ASAP7_75t_R  1 {}
  aoi  AOI22x1_ASAP7_75t_R 1 {}
  oai  OAI22x1_ASAP7_75t_R 1 {A1 A2 B1 B2}
  mux  AO22x1_ASAP7_75t_R  1 {}
  buf  BUFx2_ASAP7_75t_R   1 {}
  flop SDFHx1_ASAP7_75t_R  2 {}
}

# The top's reset synchronizers use a flop with asynchronous set and
# reset, so its groups hold one too
if {$design eq "are_top"} {
  lappend spare_cells resetflop DFFASRHQNx1_ASAP7_75t_R 1 {SETN RESETN}
}

# Groups by unit, most where a fix is likeliest, and the rest (unit {})
# spread over the logic area: the slice's FIFO read side, the
# requantizer's control and stream framing, and the top's pop control and
# configuration decoder with its counters
set spare_plan {
  are_slice   {u_read 5 {} 4}
  are_requant {u_ctrl 12 u_frame 12 {} 18}
  are_top     {u_pop 5 u_config 5 {} 6}
}
set spare_groups [dict get $spare_plan $design]

# Logic area: a partition's core, and at the top its column, since the
# channels and edge strips hold port and spine buffers only
if {$grid_kind eq "top"} {
  lassign $top_column column_x column_y column_width column_height
  set spare_area [list $column_x $column_y [expr {$column_x + $column_width}] [expr {$column_y + $column_height}]]
} else {
  set spare_area $core_box
}

# Groups keep this far from a keep-out, in microns, so that legalizing a
# group's cells beside each other does not push one into it, and at least
# the spacing apart from each other, measured along x plus y
set spare_clearance 2.0
set spare_spacing 5.0
