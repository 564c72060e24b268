source $::env(SPARES_TCL)

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_3_place_gp.v
