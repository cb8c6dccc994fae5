set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set spef $::env(CHECK_SPEF)
set chain_report [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
set failures {}

proc cannot_run {text} {
  puts "exception_paths: FAIL: cannot read back: $text"
  exit 1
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

# DESIGN, PARASITICS AND CONSTRAINTS
# The parasitics go in before the constraints, so that the port budgets find the tree's real arrivals.
foreach file [list $netlist $spef] {
  if {![file exists $file]} { cannot_run "no file $file" }
}
read_verilog $netlist
link_design usb4_decode
read_spef $spef
set ::clock_tree_built 1
# The constraints of 1.0, or those of another release named by CHECK_SDC_DIR.
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] && $::env(CHECK_SDC_DIR) ne "" ? $::env(CHECK_SDC_DIR) : "$project/constraints"}]
if {![file exists $sdc_dir/$mode.sdc]} { cannot_run "no constraints at $sdc_dir/$mode.sdc" }
read_sdc $sdc_dir/$mode.sdc

# PATH SUMMARIES
# Pin names lose their bit and unit indices, so that a class stands for a bus or an array of units.
proc pin_class {pin} {
  regsub -all {\\?\[[0-9]+\\?\]} [get_full_name $pin] {[*]} name
  return $name
}

proc path_ends {args} {
  find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1
}

proc summary {label ends {limit 12}} {
  set worst ""
  set starts [dict create]
  set finishes [dict create]
  set endpoint_pins {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    }
    dict incr starts [pin_class [get_property $end startpoint]]
    dict incr finishes [pin_class [get_property $end endpoint]]
    lappend endpoint_pins [get_full_name [get_property $end endpoint]]
  }
  set count [llength [lsort -unique $endpoint_pins]]
  puts "exception_paths: $label: $count endpoints, worst slack [expr {$worst eq {} ? {none} : [format %.1f $worst]}] ps"
  if {$worst ne ""} { puts "    worst $worst_path" }
  foreach {title classes} [list from $starts to $finishes] {
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $classes]
    set shown 0
    foreach {name number} $ranked {
      if {[incr shown] > $limit} {
        puts [format "    %-4s ... %d more classes" $title [expr {[dict size $classes] - $limit}]]
        break
      }
      puts [format "    %-4s %5d  %s" $title $number $name]
    }
  }
  return $count
}

puts "exception_paths: mode $mode, corner $corner, [file tail $netlist], [file tail $spef] (ps)"

# ASYNCHRONOUS INPUTS
summary "sideband, bounded setup" [path_ends -from [get_ports {sb_dn sb_up}] -path_delay max]
unset_path_exceptions -hold -from [get_ports {sb_dn sb_up}]
summary "sideband, hold cut taken out" [path_ends -from [get_ports {sb_dn sb_up}] -path_delay min]
set_false_path -hold -from [get_ports {sb_dn sb_up}]
summary "resets, bounded setup" [path_ends -from [get_ports {core_rst_n rx_rst_n}] -path_delay max] 20
unset_path_exceptions -hold -from [get_ports {core_rst_n rx_rst_n}]
summary "resets, hold cut taken out" [path_ends -from [get_ports {core_rst_n rx_rst_n}] -path_delay min] 20
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
summary "core reset to cfg_ready" [path_ends -from [get_ports core_rst_n] -to [get_ports cfg_ready] -path_delay max]

# CLOCK CROSSINGS
# Every endpoint between two asynchronous clocks must be the first stage of a synchronizer.
foreach {from to} {rx_clk core_clk core_clk rx_clk scan_clk core_clk scan_clk rx_clk core_clk scan_clk rx_clk scan_clk} {
  set ends [path_ends -from [get_clocks $from] -to [get_clocks $to] -path_delay max]
  summary "$from to $to, bounded setup" $ends 20
}

# SCAN PORTS OUTSIDE SHIFT
if {$mode in {func capture}} {
  # With the false path in place no path to scan_out is timed. Taken out, every path must start
  # at the last flop of its chain. The path objects die with the timing update that the restored
  # exception starts, so their startpoints are read first.
  summary "scan_out, as constrained" [path_ends -to [get_ports scan_out*] -path_delay min_max]
  unset_path_exceptions -to [get_ports scan_out*]
  set ends [find_timing_paths -to [get_ports scan_out*] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1000 -unique_paths_to_endpoint]
  summary "scan_out, false path taken out" $ends 20
  set starts [dict create]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    dict lappend starts [get_full_name [get_property $end endpoint]] [string range $start 0 [string last / $start]-1]
  }
  set_false_path -to [get_ports scan_out*]

  # The chain report names the last flop of each chain.
  if {$chain_report ne ""} {
    if {![file exists $chain_report]} { cannot_run "no chain report $chain_report" }
    set last_flop [dict create]
    set channel [open $chain_report]
    gets $channel
    while {[gets $channel line] >= 0} {
      if {[llength $line] < 5} continue
      dict set last_flop [lindex $line 1] [lindex $line 4]
    }
    close $channel
    set differ 0
    foreach port [lsort -dictionary [dict keys $last_flop]] {
      set expected [string map {\\ {}} [dict get $last_flop $port]]
      set seen [lsort -unique [string map {\\ {}} [expr {[dict exists $starts $port] ? [dict get $starts $port] : {}}]]]
      if {$seen ne [list $expected]} {
        incr differ
        lappend failures "$port starts at [expr {[llength $seen] ? [join $seen {, }] : {nothing}}], not at $expected"
      }
    }
    puts "exception_paths: scan_out startpoints against the chain report: [dict size $last_flop] chains, $differ differ"
  }

  # With the bound in place the scan inputs are timed to 10 ns. Taken out, the same endpoints fall
  # under the scan_clk crossing bound of one core period.
  summary "scan_in, as constrained" [path_ends -from [get_ports scan_in*] -path_delay max] 20
  unset_path_exceptions -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk rx_clk}]
  summary "scan_in, hold cut taken out" [path_ends -from [get_ports scan_in*] -path_delay min] 20
  set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {core_clk rx_clk}]
  unset_path_exceptions -from [get_ports scan_in*]
  summary "scan_in, bound taken out" [path_ends -from [get_ports scan_in*] -path_delay max] 20
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
}

# CASE ANALYSIS
# The scan gate enables that func and capture hold at 0 must follow from the port values alone.
if {$mode in {func capture}} {
  foreach occ {u_core_occ u_rx_occ} {
    set pins [occ_gate_enable $occ u_scan_gate]
    unset_case_analysis $pins
    foreach pin $pins {
      set value [sta::pin_sim_logic_value $pin]
      puts "exception_paths: [get_full_name $pin] without its case analysis: $value"
      if {$value ne "0"} { lappend failures "[get_full_name $pin] is $value, not 0, from the ports alone" }
    }
    set_case_analysis 0 $pins
  }
}

if {$mode eq "shift"} {
  summary "scan_en to the functional clocks, bounded setup" \
    [path_ends -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}] -path_delay max]
  unset_path_exceptions -hold -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}]
  summary "scan_en to the functional clocks, hold cut taken out" \
    [path_ends -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}] -path_delay min]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk rx_clk}]
  foreach occ {u_core_occ u_rx_occ} {
    foreach pin [occ_gate_enable $occ u_func_gate] {
      set driver [get_full_name [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]]
      puts "exception_paths: [get_full_name $pin] held at 0, driven by $driver"
    }
  }

  # The resets are held released while shifting. Freed, they must reach only data pins behind the
  # scan enable and the asynchronous pins of the unscanned reset and OCC registers.
  unset_case_analysis [get_ports {core_rst_n rx_rst_n}]
  summary "resets freed in shift, to registers" \
    [path_ends -from [get_ports {core_rst_n rx_rst_n}] -to [all_registers -data_pins] -path_delay max] 20
  summary "resets freed in shift, to outputs" \
    [path_ends -from [get_ports {core_rst_n rx_rst_n}] -to [all_outputs] -path_delay max]
  summary "resets freed in shift, hold" [path_ends -from [get_ports {core_rst_n rx_rst_n}] -path_delay min] 20
  set_case_analysis 1 [get_ports {core_rst_n rx_rst_n}]
}

# WHOLE MODE
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

if {[llength $failures]} {
  foreach failure $failures { puts "exception_paths: FAIL: $failure ($mode, $corner)" }
  exit 1
}
puts "exception_paths: done ($mode, $corner)"
