# RECEIVE LANES
# The PHY abuts the west edge and launches the lanes with rx_clk, so the budget counts from the rx_clk pin.
set rx_lanes [get_ports {rx_dn_lane0* rx_dn_lane1* rx_up_lane0* rx_up_lane1*}]
set_input_delay -clock rx_clk -max 640 $rx_lanes
set_input_delay -clock rx_clk -min 0 $rx_lanes
