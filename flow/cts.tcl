source flow/settings.tcl
source flow/route_settings.tcl
source flow/corners.tcl
source flow/clock_arrival.tcl
source flow/clock_slew.tcl

read_db build/place/$design.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers
set_dont_use $layout_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# srams off the tree
# The tree builder would put the SRAMs on a macro tree of their own, balanced apart from the flops.
# Their clock pins are cut loose here and get a tree of their own once the flop tree stands.
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[dict exists $clock_of_port [$bterm getName]]} {
        lappend pins [[$iterm getMTerm] getName]
        set port [$bterm getName]
      }
    }
  }
  if {[llength $pins]} {
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
    }
    dict set srams [$inst getName] [list $port $pins]
  }
}
puts "SRAM clock pins taken off the tree: [dict size $srams] SRAMs"

# clock nets whose worst load slew exceeds the tree's target, with that slew
proc slow_clock_nets {} {
  set slow {}
  dict for {name entry} [clock_nets] {
    set worst 0.0
    foreach load [lindex $entry 1] {
      set worst [expr {max($worst, [get_property [lindex $load 0] slew_max])}]
    }
    if {$worst > $::clock_max_slew} {
      lappend slow [list $name $worst]
    }
  }
  return $slow
}

# Build the trees with the slew aim tightened step by step until every clock net meets the target. The
# tree builder holds its aim at register clock pins and lets nets inside the tree come out slower. At
# its default aim it left the one buffer below the flop tree's root beside the root at the clock pin,
# 60 to 110 um short of its four loads, whose inputs reached 92 ps at TT once routed.
proc build_trees {} {
  for {set ratio $::clock_load_ratios(first)} {1} {set ratio [expr {$ratio - $::clock_load_ratios(step)}]} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
      -max_skew $::clock_max_skew -max_slew $::clock_max_slew -load_ratio $ratio
    estimate_parasitics -placement
    set slow [slow_clock_nets]
    puts [format "trees at load ratio %.2f: %d clock nets over %s ps" $ratio [llength $slow] $::clock_max_slew]
    if {![llength $slow] || $ratio <= $::clock_load_ratios(last) + 1e-6} {
      return
    }
  }
}

# trees
estimate_parasitics -placement
build_trees

# sram tree
# Each clock with SRAMs gets a second tree of its own, from a buffer on the clock port, which is built
# without being balanced to the flop tree, so that the SRAMs are clocked well ahead of the flops. Its
# few sinks lie far apart, and at the default build its nets ran across the core from single buffers
# at up to 84 ps at SS, so the distance between its cells is bounded instead of its aim tightened.
set root_master [$db findMaster $clock_root_buffer]
set sram_nets {}
dict for {name entry} $srams {
  lassign $entry port pins
  set sram_net [$block findNet ${port}_sram]
  if {$sram_net eq "NULL"} {
    set port_term [$block findBTerm $port]
    set root [odb::dbInst_create $block $root_master ${port}_sram_root]
    set pin_box [$port_term getBBox]
    $root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + int(2 * $dbu)}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [$port_term getNet]
    set sram_net [odb::dbNet_create $block ${port}_sram]
    $sram_net setSigType CLOCK
    [$root findITerm Y] connect $sram_net
    lappend sram_nets ${port}_sram
  }
  foreach pin $pins {
    [[$block findInst $name] findITerm $pin] connect $sram_net
  }
}
detailed_placement
clock_tree_synthesis -clk_nets $sram_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -no_tree_balance -distance_between_buffers $sram_tree_distance
estimate_parasitics -placement

# lead of each SRAM at FF over the flops that drive its inputs, by arrivals midway between early and late
proc sram_leads {} {
  set leads {}
  dict for {name entry} $::srams {
    lassign $entry port pins
    set sram_pin [get_pins $name/[lindex $pins 0]]
    set sram_fast [tcl::mathop::+ {*}[clock_arrival $sram_pin fast]]
    set lead inf
    foreach launch [launching_clock_pins [get_cells $name]] {
      set lead [expr {min($lead, ([tcl::mathop::+ {*}[clock_arrival $launch fast]] - $sram_fast) / 2)}]
    }
    dict set leads $name $lead
  }
  return $leads
}

# flop tree delay
# The SRAM tree alone comes out too close to the flop tree, so buffers go in ahead of the flop tree's
# root, one at a time, until every SRAM leads the flops that drive its inputs by the hold lead and its margin at FF.
set delay_master [$db findMaster $clock_delay_buffer]
set leads [sram_leads]
set added 0
while {[tcl::mathfunc::min {*}[dict values $leads]] < $sram_hold_lead + $sram_lead_margin && $added < $clock_delay_limit} {
  # every SRAM is on the core clock
  set port [lindex [dict values $srams] 0 0]
  set port_net [[$block findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "${port}_sram_root"} {
      set root_input $iterm
    }
  }
  set delay [odb::dbInst_create $block $delay_master ${port}_flop_delay_$added]
  lassign [[$root_input getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delay_net [odb::dbNet_create $block ${port}_flop_delay_net_$added]
  $delay_net setSigType CLOCK
  $root_input disconnect
  [$delay findITerm A] connect $port_net
  [$delay findITerm Y] connect $delay_net
  $root_input connect $delay_net
  incr added
  estimate_parasitics -placement
  set leads [sram_leads]
  puts [format "flop tree delayed by %d buffers: least SRAM lead at FF %.1f ps" $added [tcl::mathfunc::min {*}[dict values $leads]]]
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
set slow [slow_clock_nets]
puts [format "clock nets over the slew target of %s ps: %d" $clock_max_slew [llength $slow]]
foreach entry $slow {
  puts [format "  %s %.1f ps" {*}$entry]
}

set flop_mean {}
foreach clock [all_clocks] {
  set sum 0.0
  set pins [flop_clock_pins $clock]
  foreach pin $pins {
    set sum [expr {$sum + [lindex [clock_arrival $pin slow] 1]}]
  }
  dict set flop_mean [get_name $clock] [expr {$sum / [llength $pins]}]
}
puts [format "%-40s %10s %10s" sram lead_ss lead_ff]
dict for {name lead} [sram_leads] {
  lassign [dict get $srams $name] port pins
  set sram_slow [lindex [clock_arrival [get_pins $name/[lindex $pins 0]] slow] 1]
  puts [format "%-40s %10.1f %10.1f" $name [expr {[dict get $flop_mean [dict get $clock_of_port $port]] - $sram_slow}] $lead]
}

write_db build/cts/$design.odb
write_def build/cts/$design.def
write_verilog build/cts/$design.v
