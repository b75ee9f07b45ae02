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
set output_min_guarantee 40
set top_register_min 20
set die_pin_min 5

# Functional ports, 3 ns each way
set pins [get_ports "sum0_data sum1_data sum2_data sum3_data"]
set_input_delay {*}$outside -max 3000 $pins
set_input_delay {*}$outside -min $output_min_guarantee $pins
set pins [get_ports "core_rst_n hdr_*"]
set_input_delay {*}$outside -max 3000 $pins
set_input_delay {*}$outside -min $top_register_min $pins
set pins [get_ports "mem_in_valid mem_in_data mem_out_ready"]
set_input_delay {*}$outside -max 3000 $pins
set_input_delay {*}$outside -min $die_pin_min $pins
set pins [get_ports "egr_* res_*"]
set_output_delay {*}$outside -max 3000 $pins
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] $pins
set pins [get_ports "mem_in_ready mem_out_valid mem_out_data"]
set_output_delay {*}$outside -max 3000 $pins
set_output_delay {*}$outside -min 0 $pins

# Scan ports, every chain on core_clk
set pins [get_ports "scan_en scan_in"]
set_input_delay {*}$outside -max [expr {0.30 * $shift_period}] $pins
set_input_delay {*}$outside -min 0 $pins
set_output_delay {*}$outside -max [expr {0.30 * $shift_period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
