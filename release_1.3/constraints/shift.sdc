# shift mode of the 1.6 GHz grade: the mode of release 1.0 with its own clocks and bounds at the
# 0.625 ns core period, the port budgets of 1.0 in ps and the output slew limit of 1.2.
set grade [file dirname [info script]]
set constraints [file join $grade .. .. constraints]
source $grade/clocks.sdc

# MODE
# Shift mode holds test_mode high. scan_en is left free, since a constant 1 would reach the enable of u_scan_gate.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: the functional branch of each OCC stays closed, so scan_clk clocks both trees.
set_case_analysis 0 [occ_gate_enable u_core_occ u_func_gate]
# Shift mode: the functional branch of each OCC stays closed, so scan_clk clocks both trees.
set_case_analysis 0 [occ_gate_enable u_rx_occ u_func_gate]
# The tester holds both resets released while shifting; their value reaches only data pins, which
# the scan enable deselects.
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]

source $constraints/environment.sdc
source $constraints/interface_test.sdc

# FUNCTIONAL PORTS UNDER THE TESTER
set tester_inputs [get_ports {rx_dn_lane* rx_up_lane* cfg_valid cfg_last cfg_data*}]
set_input_delay {*}$scan_outside -max 3000 $tester_inputs
set_input_delay {*}$scan_outside -min 1000 $tester_inputs
set tester_outputs [get_ports {cfg_ready cfg_resp_valid cfg_resp_data* out_*}]
set_output_delay {*}$scan_outside -max 3000 $tester_outputs
set_output_delay {*}$scan_outside -min 0 $tester_outputs

# scan_en changes only while scan_clk is low, so it counts from the falling edge.
set_input_delay {*}$scan_outside -clock_fall -max 1000 [get_ports scan_en]
set_input_delay {*}$scan_outside -clock_fall -min 0 [get_ports scan_en]

source $grade/asynchronous.sdc

# OCC SCAN ENABLE SYNCHRONIZERS
# Each OCC also samples scan_en on its functional clock through a two-flop synchronizer, to start the
# capture pulses. That crossing is bounded to the input budget plus one core period.
set_max_delay 1625 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}]
# The functional clocks have no hold relation to scan_en.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}]
source $grade/outputs.sdc
