# The exceptions of release 1.0, read again at the 0.625 ns core period: every bound of one core
# period is 625 ps, each with the same proof or bench assertion as in 1.0 (integration notes,
# exception table).
# SIDEBAND WIRES
# The sideband wires are sampled by two-flop synchronizers, so only their wire delay is bounded. The input
# delay names the sampling clock and the bound below replaces its cycle.
set sideband [get_ports {sb_dn sb_up}]
set_input_delay 0 -clock core_clk $sideband
set_max_delay 625 -ignore_clock_latency -from $sideband
# The wires change at any time, so they have no hold relation to the sampling clock.
set_false_path -hold -from $sideband

# RESETS
# Both resets assert asynchronously and release through a synchronizer, so the assertion path is
# only bounded. The input delays name each reset's domain for the bound to replace.
set resets [get_ports {core_rst_n rx_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_max_delay 625 -ignore_clock_latency -from $resets
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from $resets

# The raw core reset gates cfg_ready combinationally, so that port-to-port path gets its own bound (less the output budget).
set_max_delay 625 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports cfg_ready]

# CORE AND RECEIVE CROSSINGS
# core_clk and rx_clk are asynchronous. Gray pointers and their two-flop synchronizers carry every crossing,
# so each path is bounded to one core period to keep the pointer bits within one sample.
set_max_delay 625 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# OCC SELECT HANDSHAKE
# Inside each OCC the select state crosses between scan_clk and the functional clock through two-flop
# synchronizers, so these paths are bounded to one core period.
set_max_delay 625 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {core_clk rx_clk}]
set_max_delay 625 -ignore_clock_latency -from [get_clocks {core_clk rx_clk}] -to [get_clocks scan_clk]
# scan_clk is asynchronous to both functional clocks.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk rx_clk}]
set_false_path -hold -from [get_clocks {core_clk rx_clk}] -to [get_clocks scan_clk]
