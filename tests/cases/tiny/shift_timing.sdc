set shift_period 10000

source /opt/signoff/sdc.tcl

# SHIFT CLOCK
# Hold uncertainty is twice the vector unit's, so that the hops out of the
# SRAM capture registers come under the repair tests' margin as well.
create_clock -name scan_clk -period $shift_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 20 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
# Test mode is held at the clock mux selects and not at its port. A constant
# on the clock gate's SE pin makes the timer drop the gate's CLK to GCLK arc,
# and a generated clock on GCLK then starts with no source latency, which
# puts the gated registers about 90 ps early. With SE left free the gate
# passes the shift clock with its own delay.
set_case_analysis 1 [get_pins {u_tm_inv/A u_mux_core/B2 u_mux_div/B2}]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# SCAN PORTS
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set held_inputs [get_ports {rst data_in[*] data_valid test_mode}]
set held_outputs [get_ports {data_out[*] flag_out}]
set_input_delay {*}$outside -max [expr {0.40 * $shift_period}] $held_inputs
set_input_delay {*}$outside -min 0 $held_inputs
set_output_delay {*}$outside -max [expr {0.40 * $shift_period}] $held_outputs
set_output_delay {*}$outside -min 0 $held_outputs
