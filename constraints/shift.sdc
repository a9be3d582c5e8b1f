source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks come from the tester at the shift rate and are timed as one
# synchronous pair, so the lockup latch between them is checked.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, and the monitor's views come from its
# data sheet, so both get twice the derate of the cells.
set typical_only [get_lib_cells {*/fakeram* */fakeregfile* */aging_monitor}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# MODE
# Shift mode holds scan_en high for the whole test.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and disables the monitor.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in[*] ring_rst_n}]
set core_inputs [get_ports {core_rst_n scan_in[*] match_valid match_sof match_data[*] flow_valid flow_sof flow_data[*] prev_valid prev_sof prev_data[*] out_ready}]
set ring_outputs [get_ports {ring_out[*]}]
set core_outputs [get_ports {scan_out[*] match_ready flow_ready prev_ready out_valid out_data[*] out_tag[*]}]

set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
