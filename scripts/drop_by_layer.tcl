foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DROP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(DROP_NET)]
set volts 0.7

# sheet resistance in ohm a square and cut resistance in ohm, the kit's values
set ohms {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
# layers made ideal for this run, to see how much of the drop each one holds
set ideal [expr {[info exists ::env(DROP_IDEAL)] ? $::env(DROP_IDEAL) : ""}]
dict for {layer value} $ohms {
  if {$layer in $ideal} {
    set value [expr {$value * 1e-4}]
  }
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# instance power from the sign-off power run, with each SRAM's stated power on top
set stated {}
set limits [open signoff/jacopever_fec.limits.toml]
foreach {line master mw} [regexp -all -inline -line {^macro_mw\.(\S+) = (\S+)} [read $limits]] {
  dict set stated $master [expr {$mw * 1e-3}]
}
close $limits
set powers [open $::env(DROP_POWER)]
gets $powers
set table {}
while {[gets $powers line] >= 0} {
  lassign [split $line \t] name master internal switching leakage watts
  if {[dict exists $stated $master]} {
    set watts [expr {$watts + [dict get $stated $master]}]
  }
  dict set table $name $watts
}
close $powers
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $table $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $table $name]
    set total [expr {$total + [dict get $table $name]}]
  }
}
puts [format "power %.2f mW" [expr {$total * 1e3}]]

# bumps of this net from the sign-off configuration, each a square as wide as the M9 strap under it
set config [open [expr {[info exists ::env(DROP_CONFIG)] ? $::env(DROP_CONFIG) : "signoff/jacopever_fec.toml"}]]
regexp -line "^sources.$::env(DROP_NET) = \\\[(.*)\\\]$" [read $config] -> points
close $config
set dbu [$block getDefUnits]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# The solver feeds a net over all of its pins, so the strap pins become wires and the bumps the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net bumps]
}
set pin [odb::dbBPin_create $port]
foreach {layer x y} [string map {\" "" , "" \[ "" \] ""} $points] {
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set half 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      set half [expr {($x1 - $x0) / 2}]
    }
  }
  if {$half == 0} {
    error "bump at ($x, $y) lies on no M9 strap of $::env(DROP_NET)"
  }
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(DROP_NET) -voltage_file $::env(DROP_VOLTAGES)

# worst drop at the SRAMs, the worst cell and the median cell, in percent of the supply
set file [open $::env(DROP_VOLTAGES)]
gets $file
set cells {}
array set group {bank 0.0 ring 0.0}
while {[gets $file line] >= 0} {
  lassign [split $line ,] name terminal layer x y voltage
  set drop [expr {100.0 * ($::env(DROP_NET) eq "VDD" ? $volts - $voltage : $voltage) / $volts}]
  switch -glob $name {
    g_bank*u_mem { set group(bank) [expr {max($group(bank), $drop)}] }
    u_ring.g_sram*u_mem { set group(ring) [expr {max($group(ring), $drop)}] }
    default { lappend cells $drop }
  }
}
close $file
set cells [lsort -real $cells]
puts [format "RESULT %s ideal {%s}: bank %.2f ring %.2f worst cell %.2f median cell %.2f" \
  $::env(DROP_NET) $ideal $group(bank) $group(ring) [lindex $cells end] [lindex $cells [expr {[llength $cells] / 2}]]]
