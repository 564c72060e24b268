# scan shift, every clock at 100 MHz
set ::scan_shift 1

# Shift mode: every flop loads SI and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed so that the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]
