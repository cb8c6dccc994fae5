# SCAN PORTS
# The tester drives the test pins at least 1 ns after a scan_clk edge and strobes them 3 ns before the next.
set scan_inputs [get_ports scan_in*]
set_input_delay -clock scan_clk -max 3000 $scan_inputs
set_input_delay -clock scan_clk -min 1000 $scan_inputs
set_output_delay -clock scan_clk -max 3000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]
