# Top level, functional mode

# Core clock
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]

# Port and ring clocks
set link_period 1000
foreach port {0 1 2 3} {
  create_clock -name d2d${port}_clk -period $link_period [get_ports d2d${port}_clk]
}
create_clock -name ring_clk -period $link_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks "d2d*_clk ring_clk"]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan off
# Case analysis: the tester keeps scan_en low in functional mode, which closes the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Header and egress FIFO macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Die-to-die ports
foreach port {0 1 2 3} {
  set outside [at_mean_arrival d2d${port}_clk]
  set pins [get_ports "d2d${port}_valid d2d${port}_data d2d${port}_scale d2d${port}_tag d2d${port}_type"]
  set_input_delay {*}$outside -max 500 $pins
  set_input_delay {*}$outside -min 0 $pins
  set_output_delay {*}$outside -max 500 [get_ports d2d${port}_credit]
  set_output_delay {*}$outside -min 0 [get_ports d2d${port}_credit]
}

# Ring link
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 450 [get_ports ring_credit]
set_input_delay {*}$outside -min 0 [get_ports ring_credit]
set pins [get_ports "ring_valid ring_type ring_tag ring_scale ring_data"]
set_output_delay {*}$outside -max 450 $pins
set_output_delay {*}$outside -min 0 $pins

# Memory fabric
set outside [at_mean_arrival core_clk]
set pins [get_ports "mem_in_valid mem_in_data mem_out_ready"]
set_input_delay {*}$outside -max 450 $pins
set_input_delay {*}$outside -min 0 $pins
set pins [get_ports "mem_in_ready mem_out_valid mem_out_data"]
set_output_delay {*}$outside -max 450 $pins
set_output_delay {*}$outside -min 0 $pins

# Scan ports
# Own chains 0 to 3 shift on d2d0_clk to d2d3_clk, chain 4 on ring_clk and chains 5 to 9 on core_clk.
# Chains 10 to 41 pass to the slices, 8 each, and keep the slices' order: 4 port chains, then 4 core chains.
# Chains 42 to 61 pass to the requantizer, all on core_clk.
set_input_delay {*}$outside -max [expr {0.30 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 62} {incr chain} {
  set period $link_period
  if {$chain < 4} {
    set clock d2d${chain}_clk
  } elseif {$chain == 4} {
    set clock ring_clk
  } elseif {$chain >= 10 && $chain < 42 && ($chain - 10) % 8 < 4} {
    set clock d2d[expr {($chain - 10) % 8}]_clk
  } else {
    set clock core_clk
    set period $core_period
  }
  set outside [at_mean_arrival $clock]
  set budget [expr {0.30 * $period}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Reset pins
# Each reset pin is asserted asynchronously and reaches only the clear pins of its reset synchronizer,
# so it gets a bound in place of a port budget, and no hold check.
set reset_pins [get_ports "core_rst_n d2d*_rst_n ring_rst_n"]
set_max_delay 900 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Synchronizer first stages
# Gray pointers and handshake levels cross between asynchronous clocks only into these registers.
# The bound keeps a pointer's bits within one period of its receiver, and hold has no meaning there.
set sync_inputs [get_pins -hierarchical *sync_stage1*/D]
set_max_delay 900 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs
