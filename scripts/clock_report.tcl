set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set layout $::env(CHECK_LAYOUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# The specification's limits, in ps
set insertion_limit 380.0
set skew_limit 60.0
set branch_limit 30.0

proc cannot_run {text} {
  puts "clock_report: FAIL: cannot measure: $text"
  exit 1
}

# LIBRARIES OF THE CORNER
# The slow corner is the flow's worst-case set and the fast corner its best-case set, both Vts.
# The macros have one view for both corners.
set library_tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
  foreach file [list AO_${vt}_${library_tag}_nldm_211120.lib.gz INVBUF_${vt}_${library_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${library_tag}_nldm_211120.lib.gz SEQ_${vt}_${library_tag}_nldm_220123.lib \
                  SIMPLE_${vt}_${library_tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
set macros {fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_32x46}
foreach macro $macros { read_liberty $platform/lib/NLDM/$macro.lib }

# LAYOUT
if {![file exists $layout]} { cannot_run "no layout at $layout" }
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macros { read_lef $platform/lef/$macro.lef }
  read_def $layout
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
# The constraints of 1.0, or those of another release named by CHECK_SDC_DIR.
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne "" ? $::env(CHECK_SDC_DIR) : "$project/constraints"}]
if {![file exists $sdc_dir/$mode.sdc]} { cannot_run "no constraints at $sdc_dir/$mode.sdc" }
read_sdc $sdc_dir/$mode.sdc
source $project/flow/rc.tcl
if {$spef ne ""} {
  if {![file exists $spef]} { cannot_run "no parasitics at $spef" }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"

  # A clock net that the file leaves out would be timed without its wire.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  foreach line [lrange [split $unannotated \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$name in {core_clk rx_clk scan_clk} || ([llength $pin] && [llength [get_property $pin clocks]])} {
      cannot_run "the clock net driven by $name has no parasitics in $spef"
    }
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCK ARRIVAL AT THE SINKS
# The OCC's own registers stand ahead of its output and belong to no tree. Every other register
# clock pin is a sink of the domain whose clock reaches it. The timer counts a register file's
# write clock as no register clock, so macro clock pins are taken from the macros themselves.
# Both ends of the spread are late arrivals, so the skew is that of the tree and holds no
# derate difference.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[regexp {^u_(core|rx)_occ[./]} [get_full_name $inst]]} continue
  if {[get_property $inst ref_name] in $macros} continue
  lappend sinks [list $pin flop [get_property $inst ref_name]]
}
foreach macro $macros {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} { lappend sinks [list $pin macro $macro] }
    }
  }
}

set domains [dict create]
set stray {}
foreach sink $sinks {
  lassign $sink pin kind master
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1} {
    lappend stray "[get_full_name $pin] ([expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}])"
    continue
  }
  set edge [expr {[regexp {^S?DFFL|^SDFL} $master] ? "fall" : "rise"}]
  set arrival [get_property $pin arrival_max_$edge]
  # A falling-edge register's arrival counts from the clock's falling edge, half a period in.
  if {$edge eq "fall" && [string is double -strict $arrival]} {
    set arrival [expr {$arrival - [get_property [get_clocks [lindex $clocks 0]] period] / 2.0}]
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend stray "[get_full_name $pin] (no arrival)"
    continue
  }
  set key [list [lindex $clocks 0] $kind]
  if {![dict exists $domains $key]} {
    dict set domains $key [list 0 $arrival $arrival $pin $pin]
  }
  lassign [dict get $domains $key] count earliest latest earliest_pin latest_pin
  if {$arrival < $earliest} { set earliest $arrival; set earliest_pin $pin }
  if {$arrival > $latest} { set latest $arrival; set latest_pin $pin }
  dict set domains $key [list [incr count] $earliest $latest $earliest_pin $latest_pin]
}

# TABLE
set expected [dict get {func {core_clk rx_clk} shift {scan_clk} capture {core_clk rx_clk}} $mode]
set failures {}
puts "clock_report: mode $mode, corner $corner, [file tail $layout], parasitics $parasitics (ps)"
puts [format "%-9s %6s %9s %9s %6s %9s %9s %9s %6s  %s" domain flops flop_min flop_max macros macro_min \
  macro_max insertion skew verdict]
foreach clock $expected {
  if {![dict exists $domains [list $clock flop]]} {
    lappend failures "$clock reaches no register in $mode mode"
    continue
  }
  lassign [dict get $domains [list $clock flop]] flops flop_min flop_max earliest_pin latest_pin
  set macro_count 0
  set macro_min -
  set macro_max -
  set insertion $flop_max
  set earliest $flop_min
  if {[dict exists $domains [list $clock macro]]} {
    lassign [dict get $domains [list $clock macro]] macro_count macro_min macro_max macro_early_pin macro_late_pin
    if {$macro_max > $insertion} { set insertion $macro_max; set latest_pin $macro_late_pin }
    if {$macro_min < $earliest} { set earliest $macro_min; set earliest_pin $macro_early_pin }
    set macro_min [format %.1f $macro_min]
    set macro_max [format %.1f $macro_max]
  }
  set skew [expr {$insertion - $earliest}]
  set verdict {}
  if {$insertion > $insertion_limit} { lappend verdict "insertion over $insertion_limit" }
  if {$skew > $skew_limit} { lappend verdict "skew over $skew_limit" }
  puts [format "%-9s %6d %9.1f %9.1f %6d %9s %9s %9.1f %6.1f  %s" $clock $flops $flop_min $flop_max \
    $macro_count $macro_min $macro_max $insertion $skew [expr {[llength $verdict] ? "FAIL" : "pass"}]]
  puts "          earliest [get_full_name $earliest_pin], latest [get_full_name $latest_pin]"
  foreach text $verdict { lappend failures "$clock $text" }
}
foreach key [dict keys $domains] {
  if {[lindex $key 0] ni $expected} { lappend failures "[lindex $key 0] clocks registers in $mode mode" }
}
if {[llength $stray]} {
  lappend failures "[llength $stray] sinks without exactly one clock, first [lindex $stray 0]"
}

# SCAN CLOCK BRANCHES
# In shift mode scan_clk clocks both trees, so its branches to the two OCCs are held together.
if {$mode eq "shift"} {
  set branch {}
  foreach occ {u_core_occ u_rx_occ} {
    set pins [get_pins -quiet [list $occ.u_scan_gate.*/CLK $occ/u_scan_gate/*/CLK]]
    if {[llength $pins] != 1} { cannot_run "no single scan gate clock pin in $occ" }
    dict set branch $occ [get_property $pins arrival_max_rise]
  }
  set difference [expr {abs([dict get $branch u_core_occ] - [dict get $branch u_rx_occ])}]
  set verdict [expr {$difference > $branch_limit ? "FAIL" : "pass"}]
  puts [format "scan_clk branches: u_core_occ %.1f, u_rx_occ %.1f, difference %.1f  %s" \
    [dict get $branch u_core_occ] [dict get $branch u_rx_occ] $difference $verdict]
  if {$difference > $branch_limit} { lappend failures "scan_clk branches differ by over $branch_limit" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "clock_report: FAIL: $failure ($mode, $corner)" }
  exit 1
}
puts "clock_report: pass ($mode, $corner)"
