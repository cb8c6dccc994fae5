# func mode of the 1.6 GHz grade: the mode of release 1.0 with its own clocks and bounds at the
# 0.625 ns core period, the port budgets of 1.0 in ps and the output slew limit of 1.2.
set grade [file dirname [info script]]
set constraints [file join $grade .. .. constraints]
source $grade/clocks.sdc

# MODE
# Functional mode holds the tester pins low.
set_case_analysis 0 [get_ports {test_mode scan_en}]
# Functional mode: the scan_clk branch of each OCC stays closed.
set_case_analysis 0 [occ_gate_enable u_core_occ u_scan_gate]
# Functional mode: the scan_clk branch of each OCC stays closed.
set_case_analysis 0 [occ_gate_enable u_rx_occ u_scan_gate]

source $constraints/environment.sdc
source $constraints/interface_rx.sdc
source $constraints/interface_core.sdc
source $constraints/interface_test.sdc
source $grade/asynchronous.sdc

# SCAN PATHS OUTSIDE SHIFT
# Scan inputs reach only the scan data pins, which the low scan_en deselects. They are bounded by
# one scan_clk period, in place of the tight edge pairs of scan_clk and core_clk, and stay timed.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# Scan outputs follow the last flop of a chain and are strobed only in shift mode.
set_false_path -to [get_ports scan_out*]
source $grade/outputs.sdc
