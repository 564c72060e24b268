# scan shift and capture, every clock at 100 MHz
set ::scan_shift 1

# scan_en stays free, so that shift, capture and the enable's own transitions are all timed
# against the 10 ns clocks, with the scan ports' budgets.
# Test mode: the reset synchronizers are bypassed so that the reset pins reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]
