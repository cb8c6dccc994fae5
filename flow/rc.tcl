source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and M6, whose resistance is far below the platform's average for clocks.
set_wire_rc -clock -layers {M5 M6}

# The platform leaves M8 and M9 without resistance, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
