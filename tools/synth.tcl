set netlist [lindex $argv 0]

set_thread_count 4

# libraries
read_liberty {*}$::env(SLOW_LIBS) {*}$::env(MACRO_LIBS)
read_lef {*}$::env(LEF_FILES)

# Every flop must have a scan twin of the same polarity, which DFFHQx4, DFFLQx4 and the set-reset
# flop lack. Flops stay LVT. Scan flops and clock gates come later or by instance, and the xp and x1p
# cells are barred as the platform bars them, for pin access.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*
  DFF*_ASAP7_75t_SL
  *x1p*_ASAP7* *xp*_ASAP7*
}

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top jacopever_fec {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# the instantiated clock gates stay, the always-enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

# The inner stages guide the equivalence check and leave the netlist as it is. Those of an earlier
# run go first, so that the folder holds one run only.
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage -flat
report_design_area
write_netlist $netlist
