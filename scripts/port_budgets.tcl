source flow/settings.tcl

# setup at SS, hold at FF
set corner $::env(CHECK_CORNER)
set libraries [dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]
set delay [dict get {ss max ff min} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_verilog $views/$design.v
link_design $design

# The reset pins are bounded by a maximum delay that ignores clock latency, which a model can't carry
# because it folds the capture clock's insertion into the setup arc. Their bounds are set aside, so
# that they are compared like the other inputs, as setup checks against their clock.
set file [open $::env(HANDOFF_SDC)]
set commands [split [string map [list "\\\n" " "] [read $file]] \n]
close $file
set bounded {}
set unheld {}
set kept {}
foreach command $commands {
  if {[regexp {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $command -> port]} {
    lappend bounded $port
    continue
  }
  if {[regexp {^set_false_path -hold .*-from} $command]} {
    foreach {match port} [regexp -all -inline {get_ports \{?([^\]\}]+)\}?\]} $command] {
      lappend unheld $port
    }
  }
  lappend kept $command
}
set file [open $work/budgets.sdc w]
puts $file [join $kept \n]
close $file
read_sdc $work/budgets.sdc
read_spef $views/${design}_$corner.spef

# slack of every port
# An input is given the arrival at its pin and an output the required time at its pin, both in ps from
# the launching edge, so that the model can be held to the same boundary.
set table [open $work/budgets_netlist_$corner.txt w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]
    set note [expr {$delay eq "min" && $name in $unheld ? "unheld" : "-"}]
    puts $table [list $name $direction - - - $loads $note]
    continue
  }
  set end [lindex $ends 0]
  if {$direction eq "input"} {
    set clock [get_name [$end startpoint_clock]]
    set boundary [[[$end path] start_path] arrival]
  } else {
    set clock [get_name [$end endpoint_clock]]
    set boundary [$end data_required_time]
  }
  set note [expr {$name in $bounded ? "bounded" : "-"}]
  puts $table [list $name $direction $clock [format %.3f [expr {[$end slack] * 1e12}]] \
    [format %.3f [expr {$boundary * 1e12}]] - $note]
}
close $table

# wrapper that instantiates the model with every port
set widths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base $name
  set index {}
  regexp {^(.*)\[([0-9]+)\]$} $name -> base index
  dict set directions $base [get_property $port direction]
  dict lappend widths $base {*}$index
}
set file [open $work/wrapper.v w]
puts $file "module ${design}_wrapper ([join [dict keys $widths] {, }]);"
dict for {base indices} $widths {
  set range ""
  if {[llength $indices]} {
    set range " \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
  }
  puts $file "  [dict get $directions $base]$range $base;"
}
set connections [lmap base [dict keys $widths] { string cat . $base ( $base ) }]
puts $file "  $design block ([join $connections {, }]);"
puts $file "endmodule"
close $file
