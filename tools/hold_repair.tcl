# HOLD REPAIR WITHOUT PADDING
# The layout tool's repair also pads ends that meet the hold margin narrowly. In the first layout of
# release 1.2 that gave the global route stage 1,842 cells for 54 ends under the margin. With
# -hold_missed_only only the ends under the margin get cells.
if {[info commands repair_timing_padded] eq ""} {
  rename repair_timing repair_timing_padded
  proc repair_timing {args} {
    if {"-hold" in $args || ("-setup" ni $args && "-recover_power" ni $args)} {
      lappend args -hold_missed_only
    }
    repair_timing_padded {*}$args
  }
}
