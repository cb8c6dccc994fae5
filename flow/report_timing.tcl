# STAGE TIMING REPORT
# Worst paths and slack of each clock group, and of all paths with the bounded delays included, at the
# slow corner for setup and the fast corner for hold. The functional mode has the scenes slow and fast,
# another mode MODE_slow and MODE_fast.
proc report_stage_timing {stage {mode func}} {
  set slow [expr {$mode eq "func" ? "slow" : "${mode}_slow"}]
  set fast [expr {$mode eq "func" ? "fast" : "${mode}_fast"}]
  set file $::env(REPORTS_DIR)/${stage}[expr {$mode eq "func" ? "" : "_$mode"}]_timing.rpt
  set out [open $file w]
  set summary [list [format "%-16s %10s %12s %10s %12s %8s" group setup_wns setup_tns hold_wns hold_tns failing]]
  foreach group [concat [lmap clock [all_clocks] { get_name $clock }] asynchronous all] {
    set line [list $group]
    set failing 0
    foreach {delay corner} [list max $slow min $fast] {
      set selection [expr {$group eq "all" ? {} : [list -path_group $group]}]
      set paths [find_timing_paths -path_delay $delay {*}$selection -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst ""
      set total 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          if {$delay eq "max"} { incr failing }
        }
      }
      if {$worst eq ""} { set worst - }
      lappend line $worst $total
    }
    lappend summary [format "%-16s %10s %12.1f %10s %12.1f %8d" {*}$line $failing]
  }
  puts $out [join $summary \n]
  close $out
  report_checks -path_delay max -corner $slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -corner $fast -group_path_count 2 -format full_clock_expanded \
    -digits 1 >> $file
  puts "Timing after $stage in mode $mode, in $file:"
  puts [join $summary \n]
}
