create_clock -name clk -period 833.0000 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 100.0000 -clock [get_clocks {clk}] [get_ports {din}]
set_output_delay 100.0000 -clock [get_clocks {clk}] [get_ports {dout}]
