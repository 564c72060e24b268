source [file join [file dirname [info script]] timing_summary.tcl]
write_timing_summary $::env(REPORTS_DIR)/timing_5_1_grt.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def
