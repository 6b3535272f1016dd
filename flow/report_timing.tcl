# slack by path group and by capturing clock, in ps
set worst {}
set total {}
set failing {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set slack [expr {[$path_end slack] * 1e12}]
  dict set worst group [$path_end path_group_name] $slack
  set clock [$path_end endpoint_clock]
  set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  if {![dict exists $worst clock $clock] || $slack < [dict get $worst clock $clock]} {
    dict set worst clock $clock $slack
  }
}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
  set slack [expr {[$path_end slack] * 1e12}]
  set clock [$path_end endpoint_clock]
  set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  foreach {kind name} [list group [$path_end path_group_name] clock $clock] {
    dict incr failing $kind,$name
    set sum [expr {[dict exists $total $kind $name] ? [dict get $total $kind $name] : 0}]
    dict set total $kind $name [expr {$sum + $slack}]
  }
}

set report [open $report_file w]
puts $report [format "%-8s %-20s %10s %12s %9s" by name worst_ps tns_ps failing]
foreach kind {group clock} {
  dict for {name slack} [dict get $worst $kind] {
    set sum [expr {[dict exists $total $kind $name] ? [dict get $total $kind $name] : 0}]
    set count [expr {[dict exists $failing $kind,$name] ? [dict get $failing $kind,$name] : 0}]
    puts $report [format "%-8s %-20s %10.1f %12.1f %9d" $kind $name $slack $sum $count]
  }
}
puts $report ""
puts $report [format "worst setup slack %.1f ps, worst hold slack %.1f ps (ideal clocks)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# size
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts $report [format "%d cells of %.0f um2, taps included, and macros of %.0f um2" $cells $cell_area $macro_area]
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
