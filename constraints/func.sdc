source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# Functional mode holds scan_en low, so every register loads its data input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test_mode low, which puts the reset synchronizers in
# the reset paths and enables the monitor.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE_CLK INTERFACES
set core [at_mean_arrival core_clk]

set west_inputs [get_ports {match_valid match_sof match_data[*] flow_valid flow_sof flow_data[*]}]
set west_outputs [get_ports {match_ready flow_ready}]
set_input_delay {*}$core -max 375 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 375 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

set east_inputs [get_ports {prev_valid prev_sof prev_data[*] out_ready}]
set east_outputs [get_ports {prev_ready out_valid out_data[*] out_tag[*]}]
set_input_delay {*}$core -max 415 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 415 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# RING_CLK INTERFACE
set ring [at_mean_arrival ring_clk]

set_input_delay {*}$ring -max 2000 [get_ports {ring_in[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out[*]}]

# RESET AND SCAN PORTS
# These carry no functional data. The resets get an input delay of 0 so that
# every path is timed, and their bounds follow below. The scan inputs reach
# only scan multiplexers, which case analysis holds on their functional
# input here; they get the smallest stream budget of the block. scan_in[15]
# heads the chain of the ring_clk registers, so it counts from ring_clk.
set core_scan_inputs {}
for {set bit 0} {$bit < 15} {incr bit} {
  lappend core_scan_inputs scan_in\[$bit\]
}
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -max 375 [get_ports $core_scan_inputs]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -max 375 [get_ports {scan_in[15]}]
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]

# The end of every chain still drives its scan output in functional mode,
# where nothing reads it; one core cycle bounds that path.
set_max_delay 833 -to [get_ports {scan_out[*]}]

# CROSSINGS AND RESETS
# Every single-bit crossing between core_clk and ring_clk enters the first
# stage (stage1) of a two-flop synchronizer; the reset synchronizers' own
# stages take a constant. The bound of one core cycle keeps a toggle and the
# word that it qualifies within one receiving cycle of each other.
set sync_stages [get_cells -filter "full_name !~ u_*_reset*" {*.stage1*}]
set crossing_ends [get_pins -of_objects $sync_stages -filter "name == D"]
set_max_delay 833 -ignore_clock_latency -to $crossing_ends
# Hold has no meaning across unrelated clocks, and the bound above stays.
set_false_path -hold -to $crossing_ends

# The ring side holds a request word stable from its toggle onwards, and the
# core side holds its reply the same way, so these words cross with no
# synchronizer of their own. The bound of one core cycle settles each word
# before the two stages of its toggle can let the other side read it.
set held_request [get_cells {u_control.u_ring_slave.req_write* u_control.u_ring_slave.req_addr* u_control.u_ring_slave.req_wdata*}]
set_max_delay 833 -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
# Hold has no meaning across unrelated clocks, and the bound above stays.
set_false_path -hold -from $held_request -to [get_clocks core_clk]
set held_reply [get_cells {u_control.u_ring_bridge.reply_rdata* u_control.u_ring_bridge.reply_error*}]
set_max_delay 833 -ignore_clock_latency -from $held_reply -to [get_clocks ring_clk]
# Hold has no meaning across unrelated clocks, and the bound above stays.
set_false_path -hold -from $held_reply -to [get_clocks ring_clk]

# The chain of the ring_clk registers enters the core_clk registers through
# a lockup latch on core_clk (scan_lockup), which the stitch adds. Only shift
# mode uses it, timed there with both clocks in phase; here the bound of one
# core cycle keeps that crossing constrained.
set lockup_inputs [get_pins -quiet scan_lockup/D]
if {[llength $lockup_inputs] > 0} {
  set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to $lockup_inputs
  # Hold has no meaning across unrelated clocks, and the bound above stays.
  set_false_path -hold -from [get_clocks ring_clk] -to $lockup_inputs
}

# core_rst_n is asynchronous. Its assertion clears the core synchronizer
# within one core cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's output also gates every ready and out_valid, and that
# drop crosses the whole block from the reset pin to both stream edges. It
# must reach a source's register by the second core edge after the fall,
# which the integration notes make the sources' rule, so the pin-to-pin path
# gets two core cycles with the ports' output budget inside them.
set_max_delay 1666 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {match_ready flow_ready prev_ready out_valid}]
# Hold has no meaning for an asynchronous input, and the bounds above stay.
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n is asynchronous and idles ring_out through the ring synchronizer
# within one ring cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold has no meaning for an asynchronous input, and the bound above stays.
set_false_path -hold -from [get_ports ring_rst_n]
