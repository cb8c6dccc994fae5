# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows. M9 straps, which are the supply pins, feed them through via stacks.
# M3 to M7 carry no straps, since they are the signal layers. M8 runs parallel to the rails and
# cannot reach them, so it is used only over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_spacing [expr {$strap_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
# Two columns of cuts keep each stack narrow, so it blocks few vertical signal tracks. A cut pitch
# of 114 nm keeps V6 and V7 apart by the deck's 45 nm and V8 by its stream-out rule.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# MACRO GRIDS
# The register files draw the most current for their size: 6.6 mW (9.4 mA) each on a 6.08 um
# width. Each M5-to-M8 stack has two cuts a layer (1 x 2, bounded by the M5 width and the M6
# pad height), about 14 ohm from M5 to M8, so at the 2.16 um pitch of the other macros their nine
# stacks carried 1.1 mA each and dropped 16 mV, most of the 21.6 mV (3.09%) that sign-off
# read at the register files. Halving the M5 pitch to 1.08 um gives each register file five VDD
# and six VSS straps, fifteen and eighteen stacks: at most 0.63 mA and 8.9 mV a stack, and about
# 13 mV (1.9%) from the M9 straps to the macro's M4 pins. The strap width and the cut pattern stay those of the other
# macros. See the design plan, section "Power grid".
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.408 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid regfiles -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid regfiles -layers {M8 M9} -cut_pitch 0.114

# Each macro has its supply pins on M4. M5 straps over the macro reach them, and M8 straps over the
# macro join the M5 straps to the M9 straps. The M9 pitch of 5.4 um puts straps of both nets over
# every macro, the 6.08 um register files included. The macro placement keeps each macro grid's
# edge in a gap between M9 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid macros -layers {M4 M5}
# The stack's M6 pad spans the rows of cuts, and the deck allows M6 at most 640 nm tall, so two
# rows are kept where the wide M8 strap crosses each M5 strap.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114
