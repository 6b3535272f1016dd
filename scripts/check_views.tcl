source flow/settings.tcl
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set liberty $::env(CHECK_LIBERTY)
set corner $::env(CHECK_CORNER)
set delay [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]
set tolerance 5.0

read_lef [lindex $::env(LEF_FILES) 0]
read_lef $views/$design.lef
read_liberty $liberty
read_verilog $work/wrapper.v
link_design ${design}_wrapper
set failures {}

# pins of the abstract against the model's
set abstract_pins {}
foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_pins [$mterm getName]
  }
}
set model_pins [lmap pin [get_pins block/*] { get_property $pin lib_pin_name }]
foreach pin $abstract_pins {
  if {$pin ni $model_pins} {
    lappend failures "$pin is in the abstract and not in the model"
  }
}
foreach pin $model_pins {
  if {$pin ni $abstract_pins} {
    lappend failures "$pin is in the model and not in the abstract"
  }
}

# constraints
# Clocks, uncertainty, case analysis, loads, derates and exceptions of the netlist's constraints are
# read where they name only ports and clocks. The model's delay arcs carry no derate, so the derates
# apply to them here as they will in the parent. The port delays name a register inside the block,
# so each port gets the netlist's own arrival or required time at its pin instead.
set file [open $work/budgets.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set constants {}
foreach command [split $text \n] {
  if {[regexp {^\s*(#|$)} $command] ||
      [regexp {get_pins|get_cells|get_nets|get_lib_cells|current_design|set_(input|output)_delay} $command]} {
    continue
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $command -> port]} {
    lappend constants $port
  }
  eval $command
}

set rows {}
set file [open $work/budgets_netlist_$corner.txt]
while {[gets $file line] >= 0} {
  lappend rows $line
}
close $file

# An output's delay is what moves the required time from where a zero delay puts it to the netlist's.
proc ends_at {port} {
  if {[get_property $port direction] eq "input"} {
    find_timing_paths -from $port -path_delay $::delay -group_path_count 1 -endpoint_path_count 1
  } else {
    find_timing_paths -to $port -path_delay $::delay -group_path_count 1 -endpoint_path_count 1
  }
}
foreach row $rows {
  lassign $row name direction clock slack boundary
  if {$clock eq "-"} {
    continue
  }
  if {$direction eq "input"} {
    set_input_delay -$delay -clock $clock $boundary [get_ports $name]
  } else {
    set_output_delay -$delay -clock $clock 0 [get_ports $name]
  }
}
foreach row $rows {
  lassign $row name direction clock slack boundary
  if {$clock eq "-" || $direction eq "input"} {
    continue
  }
  set ends [ends_at [get_ports $name]]
  if {[llength $ends]} {
    set zero [expr {[[lindex $ends 0] data_required_time] * 1e12}]
    set_output_delay -$delay -clock $clock [expr {$zero - $boundary}] [get_ports $name]
  }
}

# budgets of the model against the netlist's
# Each port of a bus adds its worst slacks, its largest difference and the count of its untimed bits.
proc add_bit {group direction clock slack model difference note} {
  global groups
  if {![dict exists $groups $group]} {
    dict set groups $group [list $direction $clock $slack $model $difference {}]
  }
  lassign [dict get $groups $group] - old_clock old_slack old_model old_difference notes
  if {$note ne ""} {
    dict incr notes $note
    set clock $old_clock
    set slack $old_slack
    set model $old_model
    set difference $old_difference
  } elseif {$old_clock ne "-"} {
    set slack [expr {min($slack, $old_slack)}]
    set model [expr {$model eq "none" || $old_model eq "none" ? "none" : min($model, $old_model)}]
    if {abs($old_difference) > abs($difference)} {
      set difference $old_difference
    }
  }
  dict set groups $group [list $direction $clock $slack $model $difference $notes]
}

set groups {}
set report [open $work/budgets_$corner.rpt w]
puts $report [format "%-18s %-6s %-10s %9s %9s %10s" port dir clock netlist model difference]
foreach row $rows {
  lassign $row name direction clock slack boundary loads exemption
  set ends [ends_at [get_ports $name]]
  set group [regsub {\[[0-9]+\]$} $name {}]
  if {$clock eq "-"} {
    if {[llength $ends]} {
      lappend failures "$name has a path in the model and none in the netlist"
    }
    if {[llength [get_clocks -quiet $name]]} {
      set note "clock"
    } elseif {$name in $constants} {
      set note "held constant"
    } elseif {$direction eq "input" && $loads == 0} {
      set note "not read"
    } elseif {$exemption eq "unheld"} {
      set note "no hold check"
    } else {
      set note "no path"
      lappend failures "$name has no path in the netlist"
    }
    puts $report [format "%-18s %-6s %s" $name $direction $note]
    add_bit $group $direction - - - 0 $note
    continue
  }
  if {![llength $ends]} {
    lappend failures "$name has no arc in the model"
    puts $report [format "%-18s %-6s %-10s %9.1f %9s" $name $direction $clock $slack none]
    add_bit $group $direction $clock $slack none 0 ""
    continue
  }
  set model [expr {[[lindex $ends 0] slack] * 1e12}]
  set difference [expr {$model - $slack}]
  puts $report [format "%-18s %-6s %-10s %9.1f %9.1f %10.1f" $name $direction $clock $slack $model $difference]
  if {abs($difference) > $tolerance} {
    lappend failures [format "%s: model %.1f ps, netlist %.1f ps" $name $model $slack]
  }
  add_bit $group $direction $clock $slack $model $difference ""
  if {$exemption eq "bounded"} {
    add_bit $group $direction $clock $slack $model $difference "without its bound"
  }
}
close $report

puts "$check slack at [string toupper $corner] in ps, worst bit of each port: netlist with SPEF, and [file tail $liberty]"
puts [format "%-16s %-6s %-10s %9s %9s %10s  %s" port dir clock netlist model difference notes]
dict for {group values} $groups {
  lassign $values direction clock slack model difference notes
  set untimed [join [lmap {note count} $notes { string cat $count " " $note }] ", "]
  if {$clock eq "-"} {
    puts [format "%-16s %-6s %-10s %9s %9s %10s  %s" $group $direction - - - - $untimed]
  } elseif {$model eq "none"} {
    puts [format "%-16s %-6s %-10s %9.1f %9s %10s  %s" $group $direction $clock $slack none - $untimed]
  } else {
    puts [format "%-16s %-6s %-10s %9.1f %9.1f %10.1f  %s" $group $direction $clock $slack $model $difference $untimed]
  }
}
if {[llength $failures]} {
  puts "VIEWS FAIL: $check at [string toupper $corner], [llength $failures] faults, tolerance $tolerance ps"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  exit 1
}
puts "VIEWS PASS: $check at [string toupper $corner], every timed port within $tolerance ps"
