# setup and hold by path group at each corner, in ps
set report [open $report_file w]
puts $report [format "%-6s %-6s %-20s %10s %12s %9s" corner check group worst_ps tns_ps failing]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    set worst {}
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      dict set worst [$path_end path_group_name] [expr {[$path_end slack] * 1e12}]
      dict set total [$path_end path_group_name] 0.0
      dict set failing [$path_end path_group_name] 0
    }
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1] {
      set group [$path_end path_group_name]
      dict incr failing $group
      dict set total $group [expr {[dict get $total $group] + [$path_end slack] * 1e12}]
    }
    dict for {group slack} $worst {
      puts $report [format "%-6s %-6s %-20s %10.1f %12.1f %9d" $corner $check $group $slack [dict get $total $group] [dict get $failing $group]]
    }
  }
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
