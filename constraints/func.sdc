# mission mode
set ::scan_shift 0

# Scan is off in mission mode: the flops load D and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
# Scan is off in mission mode: the reset synchronizers are not bypassed.
set_case_analysis 0 [get_ports scan_mode]
