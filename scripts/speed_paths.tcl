# Paths of a routed layout timed at one corner and in one mode, written as text for
# scripts/speed_report.py: every setup endpoint under a slack bound with its worst path, the
# port paths, the OCC pulse paths and the worst hold ends. One corner is loaded in a session.
#
# Environment: SPEED_LAYOUT (odb), SPEED_SPEF, SPEED_SDC, SPEED_MODE, SPEED_CORNER (slow, fast),
# SPEED_SLACK_MAX (ps, setup ends up to this slack), SPEED_OUT (file written).
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
set project [file normalize [file join [file dirname [info script]] ..]]
foreach name {SPEED_LAYOUT SPEED_SPEF SPEED_SDC SPEED_MODE SPEED_CORNER SPEED_SLACK_MAX SPEED_OUT} {
  if {![info exists ::env($name)]} { puts "speed_paths: FAIL: $name is not set"; exit 1 }
}
set corner $::env(SPEED_CORNER)
set mode $::env(SPEED_MODE)
foreach file [list $::env(SPEED_LAYOUT) $::env(SPEED_SPEF) $::env(SPEED_SDC)] {
  if {![file exists $file]} { puts "speed_paths: FAIL: no file $file"; exit 1 }
}

# LIBRARIES OF THE CORNER
set library_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${library_tag}_nldm_211120.lib.gz INVBUF_${vt}_${library_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${library_tag}_nldm_211120.lib.gz SEQ_${vt}_${library_tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${library_tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(SPEED_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
source $project/flow/rc.tcl
read_spef $::env(SPEED_SPEF)

set out [open $::env(SPEED_OUT) w]
proc section {name} { puts $::out "@@ $name" }
proc report {args} {
  sta::redirect_string_begin
  report_checks {*}$args -fields {input_pin fanout} -digits 1 -format full_clock_expanded
  puts $::out [sta::redirect_string_end]
}

puts $out "@@ mode $mode corner $corner layout [file tail $::env(SPEED_LAYOUT)] spef [file tail $::env(SPEED_SPEF)]"
if {$corner eq "slow"} {
  # Every endpoint up to the bound, worst path each.
  section setup
  report -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $::env(SPEED_SLACK_MAX)
  if {$mode ne "shift"} {
    section ports
    foreach port [get_ports {cfg_valid cfg_last cfg_data*}] {
      report -path_delay max -from $port -group_path_count 1
    }
    foreach port [get_ports {cfg_ready cfg_resp_valid cfg_resp_data* out_*}] {
      report -path_delay max -to $port -group_path_count 1
    }
  }
  # The context loop's macro stages: the read from each context memory and the write-back into it.
  set context_macros [lmap cell [get_cells -filter "ref_name =~ fakeram*" *] {
    if {![string match *context* [get_full_name $cell]]} continue
    set cell
  }]
  if {$mode ne "shift"} {
    if {![llength $context_macros]} { puts "speed_paths: FAIL: no context memories"; exit 1 }
    section context_read
    report -path_delay max -from $context_macros -group_path_count 4 -endpoint_path_count 1
    section context_write
    report -path_delay max -to $context_macros -group_path_count 4 -endpoint_path_count 1
  }
  section occ
  set occ_cells [get_cells -quiet -hierarchical {u_core_occ* u_rx_occ*}]
  if {[llength $occ_cells] == 0} { puts "speed_paths: FAIL: no OCC cells"; exit 1 }
  report -path_delay max -through [get_pins -of_objects $occ_cells] -group_path_count 20 -endpoint_path_count 1
} else {
  section hold
  report -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 5
}
puts $out "@@ end"
close $out
puts "speed_paths: wrote $::env(SPEED_OUT)"
