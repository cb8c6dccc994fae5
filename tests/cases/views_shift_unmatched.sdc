create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_input_delay 1000 -clock scan_clk [get_ports scan_enable]
set_false_path -to [get_pins u_scan_tail/D]
