# repair on the global routes
# Timing was repaired after the tree, on wires estimated as extraction finds them. Here slew,
# capacitance and fanout are mended, and hold only at the ends that now miss its margin: the stock
# repair of timing at this stage padded about 2,000 ends that already met hold.
repair_design
set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$options
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# reports
source [file join [file dirname [info script]] timing_summary.tcl]
write_timing_summary $::env(REPORTS_DIR)/timing_5_1_grt.rpt
write_def $::env(RESULTS_DIR)/5_1_grt.def
