# Lane slice, scan shift mode

# Clocks at the tester's 100 MHz
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name d2d${port}_clk -period $shift_period [get_ports d2d${port}_clk]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan on
# Case analysis: scan_en stays high for the whole shift, which selects the scan inputs and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Lane FIFO macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Minimum budgets at the partition boundary, as in the functional mode
set output_min_guarantee 48
set top_register_min 20
set port_control_min 30
set die_pin_min 5

# Port write sides
# Valid and data come from the die pins, 3 ns outside and 300 ps on the
# top's wires as in the functional mode. The top's registers take 3 ns.
foreach port {0 1 2 3} {
  set outside [at_mean_arrival d2d${port}_clk]
  set pins [get_ports "d2d${port}_valid d2d${port}_data"]
  set_input_delay {*}$outside -max 3300 $pins
  set_input_delay {*}$outside -min $die_pin_min $pins
  set pins [get_ports "d2d${port}_accept d2d${port}_clear d2d${port}_rst_n"]
  set_input_delay {*}$outside -max 3000 $pins
  set_input_delay {*}$outside -min $port_control_min $pins
}

# Pop bundle and core reset, 3 ns for the top's registers
# The lane sums leave the requantizer as much of the period as the slice
# keeps, so that the two partitions and the top's wire share it.
set outside [at_mean_arrival core_clk]
set pins [get_ports "core_rst_n pop_valid pop_shift pop_clear"]
set_input_delay {*}$outside -max 3000 $pins
set_input_delay {*}$outside -min $top_register_min $pins
set_output_delay {*}$outside -max 6500 [get_ports sum_data]
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] [get_ports sum_data]

# Scan ports
# Chains 0 to 3 shift on d2d0_clk to d2d3_clk and chains 4 to 7 on core_clk.
# Each chain's 3 ns at the die is followed by the top's share of the
# functional mode.
set scan_in_top_max {420 430 435 425 380 330 355 345}
set scan_out_top_max {330 335 350 360 310 325 320 305}
set scan_in_top_min {60 85 90 70 70 75 65 70}
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain < 4} {
    set outside [at_mean_arrival d2d${chain}_clk]
  } else {
    set outside [at_mean_arrival core_clk]
  }
  set pin [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max [expr {0.30 * $shift_period + [lindex $scan_in_top_max $chain]}] $pin
  set_input_delay {*}$outside -min [lindex $scan_in_top_min $chain] $pin
  set pin [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.30 * $shift_period + [lindex $scan_out_top_max $chain]}] $pin
  set_output_delay {*}$outside -min 0 $pin
}
