source flow/settings.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {name good figure} {
  puts [format "%-4s %-22s %s" [expr {$good ? "ok" : "FAIL"}] $name $figure]
  if {!$good} {
    incr ::failures
  }
}

proc overlaps {box area} {
  expr {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0] &&
        [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]}
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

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

# scan inputs and ports that a net reaches through buffers, and through inverters in pairs
# Repair can move a scan input onto an inverter pair that already copies the flop's output.
proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    if {!$inverted} {
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && !$inverted} {
        lappend loads $iterm
      } elseif {$pin eq "A" && [string match {BUF*} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {$pin eq "A" && [string match {INV*} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  list $loads $ports
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
verdict outline [expr {abs($aspect - $aspect_ratio) < 0.01 &&
  (![llength $die_size] || (abs($width - [lindex $die_size 0]) < 0.01 && abs($height - [lindex $die_size 1]) < 0.01))}] \
  [format "%.3f x %.3f um, aspect %.3f" $width $height $aspect]

# keep-out
set corner [list \
  [expr {int(round([$die xMax] - $keepout_width_share * [$die dx]))}] \
  [expr {int(round([$die yMax] - $keepout_height_share * [$die dy]))}] \
  [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $corner]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $corner]} {
    lappend intruders [$row getName]
  }
}
verdict keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells or rows inside [lrange $intruders 0 4]"

set straps 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $corner]} {
        incr straps
      }
    }
  }
}
verdict keepout_straps [expr {$straps == 0}] "$straps supply shapes inside"

set blocked {}
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $corner 0] && [$box yMin] <= [lindex $corner 1] &&
      [$box xMax] >= [lindex $corner 2] && [$box yMax] >= [lindex $corner 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set blocked [lsort -unique $blocked]
set closed [expr {[llength [lsearch -all -inline $blocked {M[1-5]}]] == 5 && "M6" ni $blocked && "M7" ni $blocked}]
verdict keepout_routing $closed "blocked on $blocked"

# wire segments of a routed net as {layer box}, vias left out
proc wire_segments {wire} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set previous {}
      }
      4 - 5 {
        set point [$decoder getPoint]
        if {[llength $previous] && $layer ne "NULL"} {
          lassign $previous x0 y0
          lassign $point x1 y1
          lappend segments [list $layer [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]]
        }
        set previous [lrange $point 0 1]
      }
      6 - 7 {
        set layer [$decoder getLayer]
      }
      8 {
        # a patch, taken at the point that it hangs on
        if {[llength $previous]} {
          lassign $previous x y
          lappend segments [list $layer [list $x $y $x $y]]
        }
      }
      12 {
        break
      }
    }
  }
  return $segments
}

set signal_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach segment [wire_segments [$net getWire]] {
    lassign $segment layer box
    lassign $box x0 y0 x1 y1
    if {[$layer getRoutingLevel] <= 5 && $x0 < [lindex $corner 2] && $x1 > [lindex $corner 0] &&
        $y0 < [lindex $corner 3] && $y1 > [lindex $corner 1]} {
      incr signal_wires
    }
  }
}
verdict keepout_wires [expr {$signal_wires == 0}] "$signal_wires signal wires below M6 inside"

# utilization
# Flops count at the size of their scan twin, so the figure at the floorplan is the one the outline
# was sized for, and later figures add only what placement added.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFF([HL])QNx} [$master getName] {SDF\1x} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepout_in_core [expr {max(0, [$core xMax] - [lindex $corner 0]) * max(0, [$core yMax] - [lindex $corner 1])}]
set usable [expr {[um [$core dx]] * [um [$core dy]] - [um [um $keepout_in_core]]}]
set measured [expr {100 * ($cell_area + $macro_area) / $usable}]
set target [expr {100 * $utilization}]
# placement may add up to this many points of buffers and repairs before the check fails
set placement_growth 6.0
# Once the outline is frozen, the netlist may still grow with changes after the freeze. The
# outline then stays, and the figure at the floorplan is held to the highest that has routed.
set frozen_ceiling 65.0
set floorplan_ceiling [expr {[llength $die_size] ? $frozen_ceiling : $target + 0.5}]
set ceiling [expr {$stage eq "floorplan" ? $floorplan_ceiling : $floorplan_ceiling + $placement_growth}]
verdict utilization [expr {$measured >= $target - 0.5 && $measured <= $ceiling}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), allowed %.1f to %.1f" \
    $measured $cell_area $macro_area $usable [expr {$target - 0.5}] $ceiling]

# pins
set misplaced {}
set below [lindex $corner 1]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  switch -glob $name {
    in_* { set good [expr {[$box xMin] == [$die xMin]}] }
    out_* { set good [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $below}] }
    default { set good [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$good} {
    lappend misplaced $name
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their edge [lrange $misplaced 0 4]"

# macros
# A ring SRAM faces its partner across a channel, and a bank has its back against the cluster, so the
# side of a macro's signal pins tells whether it is turned the right way.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name not fixed inside the core"
  }
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set pins_east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  set facing_edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
  set back_edge [expr {$pins_east ? [$box xMin] : [$box xMax]}]
  set faced ""
  set backed ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set back_gap [expr {$pins_east ? $back_edge - [$other_box xMax] : [$other_box xMin] - $back_edge}]
    if {$back_gap >= 0 && [um $back_gap] < 0.1} {
      set backed $other
    }
    set gap [um [expr {$pins_east ? [$other_box xMin] - $facing_edge : $facing_edge - [$other_box xMax]}]]
    if {$gap >= $ring_channel && $gap < $ring_channel + 1} {
      set faced $other
    }
  }
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 {
      if {$faced eq "" || [[$faced getMaster] getName] ne "fakeram7_64x256"} {
        lappend faults "$name faces no ring SRAM across its channel"
      }
    }
    fakeregfile_128x64 {
      if {$backed eq "" || [[$backed getMaster] getName] ne "fakeregfile_128x64"} {
        lappend faults "$name has no bank at its back"
      }
    }
  }
}
foreach inst $macros {
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getName] < [$other getName] &&
        [overlaps [$inst getBBox] [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[overlaps [$inst getBBox] $corner]} {
    lappend faults "[$inst getName] lies in the keep-out"
  }
}
verdict macros [expr {![llength $faults]}] "[llength $macros] macros; [join [lrange $faults 0 3] {; }]"

# routing layers
lassign [split $signal_layers -] lowest highest
set top_signal [[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach segment [wire_segments [$net getWire]] {
    if {[[lindex $segment 0] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict routing_layers [expr {$top_signal <= 7 && $high_wires == 0 && "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signals $signal_layers, $high_wires signal wires above M7, supply on $supply_layers"

# scan chains
if {$stage eq "floorplan"} {
  puts "scan chains are stitched after global placement and not checked here"
} else {
  set plain 0
  set flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
      incr plain
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops [string match SDF* $master]
    } elseif {[string match SDF* $master]} {
      dict set flops [$inst getName] 0
    }
  }
  set faults {}
  set lengths {}
  foreach {prefix domain count} [list scan_core core_clk $core_chain_count scan_fabric fabric_clk 1] {
    for {set chain 0} {$chain < $count} {incr chain} {
      set suffix [expr {$count > 1 ? "\[$chain\]" : ""}]
      set net [[$block findBTerm ${prefix}_in$suffix] getNet]
      set length 0
      while {1} {
        lassign [scan_loads $net] loads ports
        if {[llength $loads] != 1} {
          break
        }
        set inst [[lindex $loads 0] getInst]
        set name [$inst getName]
        if {![dict exists $flops $name] || [dict get $flops $name]} {
          lappend faults "$name met twice"
          break
        }
        dict set flops $name 1
        if {[clock_port_of [$inst findITerm CLK]] ne $domain} {
          lappend faults "$name in ${prefix}_in$suffix is not on $domain"
        }
        incr length
        set net [[$inst findITerm QN] getNet]
      }
      if {[llength $loads] > 1} {
        lappend faults "${prefix}_in$suffix forks after $length flops"
      }
      if {"${prefix}_out$suffix" ni $ports} {
        lappend faults "${prefix}_in$suffix does not reach ${prefix}_out$suffix"
      }
      lappend lengths $length
    }
  }
  set missed [llength [lsearch -all [dict values $flops] 0]]
  verdict scan_chains [expr {![llength $faults] && $missed == 0 && $plain == 0}] \
    "lengths $lengths, $missed scan flops off the chains, $plain flops without scan, $spare_flops spare flops left out; [join [lrange $faults 0 3] {; }]"

  # spare cells
  # Every cluster that the spares stage laid down still holds each of its cells at its own size, placed
  # and clear of the macros' halos, so that no later stage removed, resized or crowded one out.
  set halo [expr {int(round($macro_halo * $dbu))}]
  set faults {}
  set clusters {}
  set counts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} {
      continue
    }
    regexp "^${spare_prefix}(\\d+)_(.*)\$" $name -> cluster kind
    dict set clusters $cluster $kind [[$inst getMaster] getName]
    dict incr counts [[$inst getMaster] getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
    }
    foreach macro $macros {
      set box [$macro getBBox]
      if {[overlaps [$inst getBBox] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]} {
        lappend faults "$name lies within the halo of [$macro getName]"
      }
    }
  }
  dict for {cluster cells} $clusters {
    foreach row $spare_rows {
      foreach {cell kind} $row {
        if {![dict exists $cells $kind]} {
          lappend faults "$spare_prefix${cluster}_$kind is missing"
        } elseif {[dict get $cells $kind] ne "${cell}_ASAP7_75t_L"} {
          lappend faults "$spare_prefix${cluster}_$kind is [dict get $cells $kind]"
        }
      }
    }
  }
  set laid_down [file join [file dirname $::env(CHECK_DEF)] .. spares clusters.rpt]
  if {[file exists $laid_down]} {
    set file [open $laid_down]
    set expected [expr {[llength [split [string trim [read $file]] "\n"]] - 1}]
    close $file
    if {$expected != [dict size $clusters]} {
      lappend faults "[dict size $clusters] clusters where the spares stage laid down $expected"
    }
  }
  verdict spares [expr {[dict size $clusters] > 0 && ![llength $faults]}] \
    "[dict size $clusters] clusters, [tcl::mathop::+ 0 {*}[dict values $counts]] cells; [join [lrange $faults 0 3] {; }]"
}

puts "$failures of the checks failed"
if {$failures} {
  exit 1
}
