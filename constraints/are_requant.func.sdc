# Requantizer, functional mode

# Core clock
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold scan off
# Case analysis: the tester keeps scan_en low in functional mode, which closes the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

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
set partition_budget [expr {0.65 * $core_period}]

# Minimum budgets at the partition boundary, in ps after the level's own
# reference register (integration notes, section Budgets across the
# boundaries). The slices' sums arrive no sooner than 38 ps, the
# requantizer's own outputs guarantee 40 ps, a top register's output
# reaches a partition pin no sooner than 20 ps, and a die pin's data crosses
# the top's east strip buffer in at least 8 ps.
set sum_input_min 38
set output_min_guarantee 40
set top_register_min 20
set die_pin_min 8

# Lane sums from the slices' output registers
set pins [get_ports "sum0_data sum1_data sum2_data sum3_data"]
set_input_delay {*}$outside -max $partition_budget $pins
set_input_delay {*}$outside -min $sum_input_min $pins

# Header pipe and core reset from the top's registers
set pins [get_ports "core_rst_n hdr_*"]
set_input_delay {*}$outside -max $partition_budget $pins
set_input_delay {*}$outside -min $top_register_min $pins

# Egress block and residual credits to the top
# The top's wires take up to 433 ps to the egress FIFO macros, which are
# clocked ahead of its registers, and 87 ps to the pop control's credit
# registers, so the top keeps 55% and 35% of the period for them. A negative
# minimum output delay makes them leave no sooner than the guarantee.
set pins [get_ports "egr_*"]
set_output_delay {*}$outside -max [expr {0.55 * $core_period}] $pins
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] $pins
set pins [get_ports "res_*"]
set_output_delay {*}$outside -max [expr {0.35 * $core_period}] $pins
set_output_delay {*}$outside -min [expr {-$output_min_guarantee}] $pins

# Memory fabric
# These ports reach the east die pins across the top's 4.6 um east strip through one buffer, so
# the top keeps 100 ps of the period for them instead of the 30% of a spine wire. The 450 ps
# outside the die and those 100 ps leave 332 ps here after uncertainty, which the ready input
# needs to reach the outbound clock gate's enable.
set fabric_top_share 100
set fabric_budget [expr {450 + $fabric_top_share}]
set pins [get_ports "mem_in_valid mem_in_data mem_out_ready"]
set_input_delay {*}$outside -max $fabric_budget $pins
set_input_delay {*}$outside -min $die_pin_min $pins
set pins [get_ports "mem_in_ready mem_out_valid mem_out_data"]
set_output_delay {*}$outside -max $fabric_budget $pins
set_output_delay {*}$outside -min 0 $pins

# Scan ports, every chain on core_clk
# Each chain's die budget of 30% of the period is followed by the top's wires
# from the west edge, whose share differs by chain. The lists give it in ps,
# the greatest at the slow corner and the least at the fast one, counted
# from this level's own reference register (scripts/scan_budgets.py on the
# flat timing of release 1.2's layout and of three trial layouts).
set scan_in_top_max {215 175 155 170 170 170 180 195 160 170 170 155 165 170 155 125 125 135 155 125}
set scan_out_top_max {255 270 280 295 245 250 235 240 235 255 245 240 250 210 210 240 255 235 235 220}
set scan_in_top_min {35 35 35 35 35 35 40 35 35 40 35 35 35 35 25 20 20 20 20 25}
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 20} {incr chain} {
  set pin [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -max [expr {0.30 * $core_period + [lindex $scan_in_top_max $chain]}] $pin
  set_input_delay {*}$outside -min [lindex $scan_in_top_min $chain] $pin
  set pin [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -max [expr {0.30 * $core_period + [lindex $scan_out_top_max $chain]}] $pin
  set_output_delay {*}$outside -min 0 $pin
}
