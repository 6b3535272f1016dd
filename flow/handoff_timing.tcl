source flow/settings.tcl

# one corner a session, or the fast view takes the slow corner's clock-to-output
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {ss SLOW_LIBS ff FAST_LIBS tt TYPICAL_LIBS} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

read_db build/final/$design.odb
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIBERTY)
