# Inputs come from the make include: SYNTH_TOP, SYNTH_RTL, SYNTH_PARAMETERS, SYNTH_LIBERTY,
# SYNTH_LEF, SYNTH_RC, SYNTH_SDC, SYNTH_SDC_DIR, SYNTH_NETLIST, SYNTH_REPORTS, SYNTH_THREADS.
set reports $env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units: the slow LVT cells come first, SLVT after them, the macros last.
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $env(SYNTH_LEF) {
  read_lef $lef
}
flow_source $env(SYNTH_RC)

# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops, clock gates and the x1p/xp sizes are kept for layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $env(SYNTH_TOP) {*}$parameters -ignore_assertions {*}$env(SYNTH_RTL)

# Modules stay for the count by unit, with logic optimised across their borders; the netlist is written flat.
set_keep_hierarchy -all -across

# Registers keep their source names and polarity, so the sign-off RTL check and eqcheck can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each folder of SYNTH_SDC_DIR may be read by the constraints.
read_sdc {*}[concat {*}[lmap folder $env(SYNTH_SDC_DIR) { list -read_dir $folder }]] $env(SYNTH_SDC)

synthesize -effort high -stages $reports/stages
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_stat.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist -flat -paths $env(SYNTH_NETLIST)

# CELLS BY UNIT
# Cells are counted by the first level of their path; the trigger units also by index.
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_triggers[./](u_unit\[\d+\])} $name -> index]} {
    set unit u_triggers/$index
  } elseif {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit (top)
  }
  dict incr counts $unit
  set area [get_property $cell area]
  if {$area eq ""} { set area 0 }
  dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
set out [open $reports/synth_units.txt w]
puts $out [format "%-28s %8s %10s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-28s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total [dict get $counts $unit]
}
puts $out [format "%-28s %8d" total $total]
close $out
