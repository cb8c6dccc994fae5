# CONFIGURATION AND OUTPUT PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set cfg_inputs [get_ports {cfg_valid cfg_last cfg_data*}]
set_input_delay {*}$core_outside -max 320 $cfg_inputs
set_input_delay {*}$core_outside -min 0 $cfg_inputs

set core_outputs [get_ports {cfg_ready cfg_resp_valid cfg_resp_data* out_*}]
set_output_delay {*}$core_outside -max 355 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
