# DRIVERS AND LOADS
# Hand-off views are written without the drivers, which the integrating level gives.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]
