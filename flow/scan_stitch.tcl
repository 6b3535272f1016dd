source flow/settings.tcl
source flow/libraries.tcl

read_db build/global_place/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set clock_input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $clock_input] getNet]
  }
  return ""
}

# a flop that samples another domain or a port, as the first stage of a synchronizer does
# Buffers and inverters are followed, and one gate more, since a synchronizer's first stage with a
# synchronous reset takes the other domain's flop through the reset gate.
proc samples_from_outside {flop domain} {
  return [net_from_outside [[$flop findITerm D] getNet] $domain 1]
}

proc net_from_outside {net domain gates} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [expr {[clock_port_of [$inst findITerm CLK]] ne $domain}]
    }
    if {[string match {[BI][UN][FV]*} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {$gates == 0 || [$inst findITerm CLK] ne "NULL"} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [net_from_outside [$iterm getNet] $domain [expr {$gates - 1}]]} {
        return 1
      }
    }
    return 0
  }
  return 0
}

# flops by domain
set domains [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "[$inst getName] is clocked on the falling edge, and the chains take rising-edge flops only"
  }
  set domain [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $domains $domain]} {
    error "[$inst getName] is clocked from '$domain', which is no domain of a chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $x $y $inst]
}

# chain order
# Each domain is cut into as many upright stripes as it has chains, west to east. A chain climbs the
# west half of its stripe and comes down the east half, so that both its ends are near the south pins.
set chains {}
foreach {domain prefix count} [list core_clk scan_core $core_chain_count fabric_clk scan_fabric 1] {
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
    set order [lmap flop $order { lindex $flop 2 }]

    set last [expr {[llength $order] - 1}]
    set end $last
    while {[samples_from_outside [lindex $order $end] $domain]} {
      incr end -1
    }
    if {$end != $last} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
    lappend chains ${prefix}_in$suffix ${prefix}_out$suffix $order
  }
}

# scan pins
# The scan ports had no load when the pins were placed, so each moves to the south edge below the
# flop at its end of the chain, onto the nearest track that keeps two tracks clear of every other pin.
# With the frozen release's pins, the scan pins stay where that release has them.
if {$frozen_pins eq ""} {
  set dbu [$block getDefUnits]
  set pin_tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer_vertical]] getGridX]
  set track_origin [lindex $pin_tracks 0]
  set track_pitch [expr {[lindex $pin_tracks 1] - $track_origin}]
  set scan_ports [concat {*}[lmap {input output order} $chains { list $input $output }]]
  set taken {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == 0 && [lsearch -exact $scan_ports [$bterm getName]] < 0} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach {input output order} $chains {
    foreach port [list $input $output] flop [list [lindex $order 0] [lindex $order end]] {
      lassign [$flop getLocation] x y
      set nearest [expr {round(double($x - $track_origin) / $track_pitch)}]
      for {set step 0} {1} {incr step} {
        set track [expr {$nearest + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        set pin_x [expr {$track_origin + $track * $track_pitch}]
        if {[llength [lmap other $taken { if {abs($other - $pin_x) > 2 * $track_pitch} continue; set other }]] == 0} {
          break
        }
      }
      lappend taken $pin_x
      place_pin -pin_name $port -layer $pin_layer_vertical -location [list [expr {double($pin_x) / $dbu}] 0] -force_to_die_boundary
    }
  }
}

# stitching
foreach {input output order} $chains {
  set input_port [$block findBTerm $input]
  set port_net [$input_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $input]
    $input_port connect $port_net
  }
  # Plain names: a bracket inside a name is escaped differently in the netlist and the parasitics.
  set plain [string map {[ _ ] {}} $input]
  set buffer [odb::dbInst_create $block $buffer_master ${plain}_buffer]
  set pin [$input_port getBBox]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block ${plain}_buffered]
  [$buffer findITerm Y] connect $previous

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The output was tied low through buffers. The last of them now reads the chain, and the tie cell
  # goes once nothing else reads it.
  set net [[$block findBTerm $output] getNet]
  set driver [driver_of $net]
  while {[[$driver getInst] findITerm A] ne "NULL"} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    set driver [driver_of $tie_net]
  }
  $buffer_input disconnect
  $buffer_input connect $previous
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $tie_net
  }
  puts "$input to $output: [llength $order] flops"
}
global_connect

write_db build/scan_stitch/$design.odb
write_def build/scan_stitch/$design.def
write_verilog build/scan_stitch/$design.v
