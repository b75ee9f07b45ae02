# Lane slice, functional mode

# Core clock
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]

# Port clocks
set port_period 1000
foreach port {0 1 2 3} {
  create_clock -name d2d${port}_clk -period $port_period [get_ports d2d${port}_clk]
}
set_clock_uncertainty -setup 30 [get_clocks d2d*_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off
# Case analysis: the tester keeps scan_en low in functional mode, which closes the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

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

# Minimum budgets at the partition boundary, in ps after the level's own
# reference register (integration notes, section Budgets across the
# boundaries). The sums guarantee 48 ps, a top register's output reaches a
# pop pin no sooner than 20 ps and a port control pin no sooner than 30 ps,
# and a die pin's data crosses the top's port buffer in at least 5 ps.
set output_min_guarantee 48
set top_register_min 20
set port_control_min 30
set die_pin_min 5

# Port write sides
# Valid and data come straight from the die pins: 500 ps outside the die and 30% of the period
# on the top's wires leave 200 ps for the input register here. The port controls come from the
# top's receivers, which take up to 646 ps to the farthest slice, so the top keeps 70%.
foreach port {0 1 2 3} {
  set outside [at_mean_arrival d2d${port}_clk]
  set pins [get_ports "d2d${port}_valid d2d${port}_data"]
  set_input_delay {*}$outside -max [expr {500 + 0.30 * $port_period}] $pins
  set_input_delay {*}$outside -min $die_pin_min $pins
  set pins [get_ports "d2d${port}_accept d2d${port}_clear d2d${port}_rst_n"]
  set_input_delay {*}$outside -max [expr {0.70 * $port_period}] $pins
  set_input_delay {*}$outside -min $port_control_min $pins
}

# Pop bundle and core reset
# The pop control in the top column reaches the farthest slice in up to 592 ps,
# so the top keeps 70% of the period for it.
set outside [at_mean_arrival core_clk]
set pins [get_ports "core_rst_n pop_valid pop_shift pop_clear"]
set_input_delay {*}$outside -max [expr {0.70 * $core_period}] $pins
set_input_delay {*}$outside -min $top_register_min $pins

# Lane sums
# A negative minimum output delay makes the sums leave no sooner than the
# guarantee that the requantizer's inputs assume.
set_output_delay {*}$outside -max [expr {0.65 * $core_period}] [get_ports sum_data]
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] [get_ports sum_data]

# Scan ports
# Chains 0 to 3 shift on d2d0_clk to d2d3_clk and chains 4 to 7 on core_clk.
# Each chain's die budget of 30% of the period is followed by the top's wires
# from the west edge, whose share differs by chain. The lists give it in ps,
# the greatest at the slow corner and the least at the fast one, counted
# from this level's own reference register (scripts/scan_budgets.py on the
# flat timing of release 1.2's layout and of three trial layouts).
set scan_in_top_max {420 430 435 425 380 330 355 345}
set scan_out_top_max {330 335 350 360 310 325 320 305}
set scan_in_top_min {60 85 90 70 70 75 65 70}
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain < 4} {
    set clock d2d${chain}_clk
    set period $port_period
  } else {
    set clock core_clk
    set period $core_period
  }
  set outside [at_mean_arrival $clock]
  set pin [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max [expr {0.30 * $period + [lindex $scan_in_top_max $chain]}] $pin
  set_input_delay {*}$outside -min [lindex $scan_in_top_min $chain] $pin
  set pin [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.30 * $period + [lindex $scan_out_top_max $chain]}] $pin
  set_output_delay {*}$outside -min 0 $pin
}
