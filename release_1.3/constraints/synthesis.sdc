# SYNTHESIS OF THE 1.6 GHZ GRADE
# The functional constraints of 1.3, with a later arrival on the configuration inputs for synthesis
# alone. On the first layout of 1.3 (flow variant grade_1600, run r15a) the paths from cfg_data and
# cfg_last to u_cfg.ready_q, state and access_start were the only ends that missed after routing
# (-36.3 ps at SS in func mode), with nine levels of logic. Synthesis had timed them from 140 ps
# after its ideal clock edge, where the layout counts 320 ps from the mean tree arrival, so it saw
# about 440 ps for a path that has about 230 ps in the layout, less an input buffer and fan-out
# repeaters. An input delay of 560 ps here leaves synthesis about 200 ps for that logic. The layout
# and sign-off keep the 320 ps of the specification.
source [file join [file dirname [info script]] func.sdc]
set_input_delay {*}$core_outside -max 560 $cfg_inputs
