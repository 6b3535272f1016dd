source flow/settings.tcl
source flow/route_settings.tcl
set corners {slow fast typical}
source flow/corners.tcl
source flow/clock_arrival.tcl
source flow/clock_slew.tcl

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set parasitics extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of [file tail $::env(CLOCK_DEF)], parasitics by $parasitics, times in ps, late arrivals"
set expected {}
set failures {}

# flops
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [flop_clock_pins $clock]
  foreach corner $corners {
    lappend expected "$name $corner flops"
    if {![llength $pins]} {
      continue
    }
    set arrivals {}
    set slews {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $corner]
      if {![llength $arrival]} {
        lappend failures "[get_full_name $pin] has no $name edge at $corner"
        continue
      }
      lappend arrivals [lindex $arrival 1]
      lappend slews [clock_slew $pin $corner]
    }
    lassign [stats $arrivals] low mean high
    dict set mean_arrival $name $corner $mean
    puts $report ""
    puts $report "section $name $corner flops"
    puts $report [format "sinks %d" [llength $arrivals]]
    puts $report [format "insertion_min %.1f" $low]
    puts $report [format "insertion_mean %.1f" $mean]
    puts $report [format "insertion_max %.1f" $high]
    puts $report [format "skew %.1f" [expr {$high - $low}]]
    puts $report [format "slew_max %.1f" [tcl::mathfunc::max {*}$slews]]
  }
}

# srams
# Each SRAM clock pin against the mean flop arrival, and its lead over the earliest flop that drives one
# of its inputs, by arrivals midway between early and late.
set sram_rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set clock_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
  set name [get_full_name $cell]
  if {![llength $clock_pins]} {
    lappend failures "$name has no clock on any pin"
    continue
  }
  set launch_pins [launching_clock_pins $cell]
  foreach pin $clock_pins {
    set clock [clock_at $pin slow]
    if {$clock eq ""} {
      lappend failures "[get_full_name $pin] is reached by no rising clock edge"
      continue
    }
    foreach corner $corners {
      lappend expected "$clock $corner srams"
      lassign [clock_arrival $pin $corner] early arrival
      set middle [expr {($early + $arrival) / 2}]
      set lead inf
      foreach launch $launch_pins {
        set lead [expr {min($lead, [tcl::mathop::+ {*}[clock_arrival $launch $corner]] / 2 - $middle)}]
      }
      dict lappend sram_rows "$clock $corner" [format "%-48s %8.1f %8.1f %8.1f %8.1f %6d" [get_full_name $pin] \
        $arrival [expr {$arrival - [dict get $mean_arrival $clock $corner]}] $lead [clock_slew $pin $corner] [llength $launch_pins]]
      if {$corner eq "fast" && $lead < $sram_hold_lead} {
        lappend failures [format "%s leads its launching flops by %.1f ps at FF, under %s ps" [get_full_name $pin] $lead $sram_hold_lead]
      }
    }
  }
}
dict for {key rows} $sram_rows {
  puts $report ""
  puts $report "section $key srams"
  puts $report [format "%-48s %8s %8s %8s %8s %6s" pin arrival to_mean lead slew flops]
  foreach row $rows {
    puts $report $row
  }
}

# slew on clock nets
# Every input pin on a clock net counts: tree buffers, clock gates and inverters, registers and SRAMs.
foreach corner $corners {
  lappend expected "clock_nets $corner"
  set nets [clock_nets_with_slews $corner]
  set worst {tree {0.0 -} register {0.0 -} sram {0.0 -}}
  set counts {tree 0 register 0 sram 0}
  dict for {name entry} $nets {
    foreach load [lindex $entry 1] {
      lassign $load pin slew sink
      set kind tree
      if {$sink} {
        set cell [get_cells -of_objects $pin]
        set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "sram" : "register"}]
      }
      dict incr counts $kind
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
      }
    }
  }
  puts $report ""
  puts $report "section clock_nets $corner"
  puts $report [format "nets %d" [dict size $nets]]
  set highest {0.0 -}
  foreach kind {tree register sram} {
    lassign [dict get $worst $kind] slew pin
    puts $report [format "%s_pins %d" $kind [dict get $counts $kind]]
    puts $report [format "%s_slew_max %.1f %s" $kind $slew $pin]
    if {$slew > [lindex $highest 0]} {
      set highest [list $slew $pin]
    }
  }
  lassign $highest slew pin
  puts $report [format "slew_max %.1f %s" $slew $pin]
  if {[dict exists $clock_slew_limits $corner]} {
    set limit [dict get $clock_slew_limits $corner]
    puts $report [format "slew_limit %.1f" $limit]
    if {$slew > $limit} {
      lappend failures [format "%s has %.1f ps of slew at %s, over the limit of %.1f ps" $pin $slew $corner $limit]
    }
  }
}
close $report

# every section that the design calls for, with figures
set text [read [set file [open $::env(CLOCK_REPORT)]]]
close $file
foreach section [lsort -unique $expected] {
  set found [regexp -line -indices "^section $section\$" $text where]
  if {!$found} {
    lappend failures "section '$section' is missing"
    continue
  }
  set body [lindex [regexp -inline {^[^\n]*\n((?:[^\n]+\n?)*)} [string range $text [lindex $where 0] end]] 1]
  if {![regexp {[0-9]} $body]} {
    lappend failures "section '$section' has no figures"
  }
}
puts $text
if {[llength $failures]} {
  error "clock report: [join $failures {; }]"
}
puts "clock report: [llength [lsort -unique $expected]] sections, all present"
