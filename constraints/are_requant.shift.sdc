# Requantizer, scan shift mode

# Clock at the tester's 100 MHz
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan on
# Case analysis: scan_en stays high for the whole shift, which selects the scan inputs and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Residual SRAMs have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Minimum budgets at the partition boundary, as in the functional mode
set sum_input_min 38
set output_min_guarantee 40
set top_register_min 20
set die_pin_min 8

# Functional ports, 3 ns each way
# The memory fabric's pins also take the top's 100 ps of the functional mode
# after the 3 ns at the die, and the lane sums arrive after the slices'
# share of the period.
set pins [get_ports "sum0_data sum1_data sum2_data sum3_data"]
set_input_delay {*}$outside -max 6500 $pins
set_input_delay {*}$outside -min $sum_input_min $pins
set pins [get_ports "core_rst_n hdr_*"]
set_input_delay {*}$outside -max 3000 $pins
set_input_delay {*}$outside -min $top_register_min $pins
set pins [get_ports "mem_in_valid mem_in_data mem_out_ready"]
set_input_delay {*}$outside -max 3100 $pins
set_input_delay {*}$outside -min $die_pin_min $pins
set pins [get_ports "egr_* res_*"]
set_output_delay {*}$outside -max 3000 $pins
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] $pins
set pins [get_ports "mem_in_ready mem_out_valid mem_out_data"]
set_output_delay {*}$outside -max 3100 $pins
set_output_delay {*}$outside -min 0 $pins

# Scan ports, every chain on core_clk
# Each chain's 3 ns at the die is followed by the top's share of the
# functional mode.
set scan_in_top_max {215 175 155 170 170 170 180 195 160 170 170 155 165 170 155 125 125 135 155 125}
set scan_out_top_max {255 270 280 295 245 250 235 240 235 255 245 240 250 210 210 240 255 235 235 220}
set scan_in_top_min {35 35 35 35 35 35 40 35 35 40 35 35 35 35 25 20 20 20 20 25}
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
  set pin [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max [expr {0.30 * $shift_period + [lindex $scan_in_top_max $chain]}] $pin
  set_input_delay {*}$outside -min [lindex $scan_in_top_min $chain] $pin
  set pin [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.30 * $shift_period + [lindex $scan_out_top_max $chain]}] $pin
  set_output_delay {*}$outside -min 0 $pin
}
