write_def $::env(RESULTS_DIR)/5_3_fillcell.def
