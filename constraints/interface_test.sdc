# SCAN PORTS
# The tester drives the test pins at least 1 ns after a scan_clk edge and strobes them 3 ns before the next.
# Like the functional budgets, they count from the mean arrival of scan_clk at the registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$scan_outside -max 3000 $scan_inputs
set_input_delay {*}$scan_outside -min 1000 $scan_inputs
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
