source /opt/signoff/sdc.tcl
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_input_delay 100.0000 {*}[at_mean_arrival clk] [get_ports {din}]
