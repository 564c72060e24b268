source [file join [file dirname [info script]] memory_clock.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]

# The stock report reads the extracted parasitics once for all corners. Each corner reads them
# again on its own, as sign-off does, or the fast corner's hold comes out a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

write_timing_summary $::env(REPORTS_DIR)/timing_6_final.rpt
write_memory_clock_report $::env(REPORTS_DIR)/memory_clock_routed.rpt {slow fast} 50.0
