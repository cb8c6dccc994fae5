# OUTPUT SLEW
# The port budgets leave the level above its own register timing and nothing for a slow edge on
# the wire into it, so every output is held to 80 ps, the clock-pin slew limit of 60 ps with a
# third more for data. Release 1.1 had no limit here, and out_trig_hit reached 167 ps.
set_max_transition 80 [all_outputs]
