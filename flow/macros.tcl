set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Macro instances are found by their master and by the unit that holds them, in names whose
# brackets may be escaped.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# A macro's power grid reaches 1 um beyond it. Where that edge cuts an M9 strap, the rail's via stack
# under the strap lands half on it and breaks the cut rules, so every macro edge keeps to a lattice
# of half the strap pitch, with its grid edge 0.8 um into a gap between straps.
set strap_step [expr {$::env(PDN_STRAP_PITCH) / 2.0}]
set first_gap [expr {$core_left + $::env(PDN_STRAP_OFFSET) + $::env(PDN_STRAP_WIDTH)}]
proc on_lattice {x first_gap strap_step} {
  set step [expr {round(($x - 1.0 - $first_gap - 0.8) / $strap_step)}]
  return [expr {$first_gap + 0.8 + $step * $strap_step + 1.0}]
}

# The placer puts macro pins on tracks, which can move a macro by up to one M4 pitch; those along
# the north edge start that much lower, so they stay inside the core.
set track_margin 0.048

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# CONTEXT ROWS
# Each bank is a state and a statistics macro mirrored about a pin channel of about 12 um. Downstream
# banks stand on the south edge and upstream banks on the north edge, with each 84 um state macro across
# from a 42 um statistics macro. Banks 0 and 1 lie west of a trunk channel at the middle of the core,
# banks 2 and 3 east of it; the clock trunk from the south edge runs up that channel. Channels and gaps
# are whole lattice steps beyond the macro width.
set macro_width 16.72
set pin_channel [expr {11 * $strap_step - $macro_width}]
set bank_width [expr {2 * $macro_width + $pin_channel}]
set bank_gap [expr {7 * $strap_step - $macro_width}]
set trunk_channel [expr {9 * $strap_step - $macro_width}]
set centre [expr {$core_left + $core_width / 2.0}]
set first_bank [on_lattice [expr {$centre - $trunk_channel / 2.0 - 2 * $bank_width - $bank_gap}] $first_gap $strap_step]
set bank_left [list \
  $first_bank \
  [expr {$first_bank + $bank_width + $bank_gap}] \
  [expr {$first_bank + 2 * $bank_width + $bank_gap + $trunk_channel}] \
  [expr {$first_bank + 3 * $bank_width + 2 * $bank_gap + $trunk_channel}]]

foreach bank {0 1 2 3} {
  set left [lindex $bank_left $bank]
  set right_macro [expr {$left + $macro_width + $pin_channel}]
  set bank_name [format {(u_bank%d|bank\[%d\])[./]} $bank $bank]
  set dn_state [find_macro fakeram_256x128 "u_dn_context.*$bank_name.*u_state_ram"]
  set dn_stats [find_macro fakeram_256x64 "u_dn_context.*$bank_name.*u_stats_ram"]
  set up_state [find_macro fakeram_256x128 "u_up_context.*$bank_name.*u_state_ram"]
  set up_stats [find_macro fakeram_256x64 "u_up_context.*$bank_name.*u_stats_ram"]
  place_at $dn_state $left $core_bottom MY
  place_at $dn_stats $right_macro $core_bottom R0
  place_at $up_stats $left [expr {$core_top - 42.0 - $track_margin}] MY
  place_at $up_state $right_macro [expr {$core_top - 84.0 - $track_margin}] R0
}

set middle_band [expr {$core_height - 84.0 - 42.0 - $track_margin}]
puts "Floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, middle band [format %.2f $middle_band] um"
if {$middle_band < 54.0} {
  error "middle band of [format %.2f $middle_band] um is below the 54 um that the context rows need"
}

# CROSSING REGISTER FILES
# The four register files stand at the east side of the receive strip, pins facing east to the core
# readers, the downstream pair in the south half and the upstream pair in the north half.
set regfile_width 6.08
set regfile_height 16.8
set regfile_gap 6.48
set regfile_x [on_lattice [expr {[lindex $bank_left 0] - $regfile_gap - $regfile_width}] $first_gap $strap_step]
foreach direction {dn up} centre_y [list [expr {$core_bottom + 0.33 * $core_height}] [expr {$core_bottom + 0.67 * $core_height}]] {
  set lo [find_macro fakeregfile_32x46 "u_${direction}_fifo.*u_ram_lo"]
  set hi [find_macro fakeregfile_32x46 "u_${direction}_fifo.*u_ram_hi"]
  set bottom [expr {$centre_y - $regfile_height - $bank_gap / 2.0}]
  place_at $lo $regfile_x $bottom MY
  place_at $hi $regfile_x [expr {$bottom + $regfile_height + $bank_gap}] MY
}

# TAGGER MACROS
# Each direction's delay line stands near its east corner, pins facing east to the stamp logic and
# the output registers.
set tagger_width 8.93
set tagger_height 42.0
set tagger_x [on_lattice [expr {[lindex $bank_left 3] + $bank_width + $regfile_gap}] $first_gap $strap_step]
set dn_lo [find_macro fakeram7_256x34 {u_dn_tagger.*u_ram_lo}]
set dn_hi [find_macro fakeram7_256x34 {u_dn_tagger.*u_ram_hi}]
set up_lo [find_macro fakeram7_256x34 {u_up_tagger.*u_ram_lo}]
set up_hi [find_macro fakeram7_256x34 {u_up_tagger.*u_ram_hi}]
place_at $dn_lo $tagger_x $core_bottom MY
place_at $dn_hi $tagger_x [expr {$core_bottom + $tagger_height + $bank_gap}] MY
place_at $up_lo $tagger_x [expr {$core_top - 2 * $tagger_height - $bank_gap - $track_margin}] MY
place_at $up_hi $tagger_x [expr {$core_top - $tagger_height - $track_margin}] MY

set east_strip [expr {$core_right - $tagger_x - $tagger_width}]
puts "Floorplan: west strip [format %.2f [expr {$regfile_x - $core_left}]] um, east of the taggers [format %.2f $east_strip] um"
