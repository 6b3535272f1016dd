source flow/settings.tcl
source flow/libraries.tcl

read_db build/power_grid/$design.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# Every flop is rebuilt as its scan twin under its own name, which has the same pins and polarity plus
# SE and SI. Until the chains are stitched by placement, each SI reads its own flop's QN, which keeps
# every endpoint timed and adds no wire that would pull the placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFF([HL])QNx} [[$inst getMaster] getName] {SDF\1x} twin]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}
global_connect
puts "scan flops $swapped"

write_db build/scan_swap/$design.odb
write_def build/scan_swap/$design.def
