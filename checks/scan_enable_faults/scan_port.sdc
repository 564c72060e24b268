# north edge, scan
# Chains 0 to 9 shift on clk_core, chain 10 on clk_sample and chain 11 on clk_reg.
# Scan ports take half of their clock period outside the block.
set scan_share 0.5
foreach {clock period bits} [list clk_core $::core_period {0 1 2 3 4 5 6 7 8 9} \
                                  clk_sample $::sample_period {10} \
                                  clk_reg $::register_period {11}] {
  set budget [expr {$scan_share * $period}]
  set outside [at_mean_arrival $clock]
  set scan_inputs [get_ports [lmap bit $bits {string cat "scan_in\[$bit\]"}]]
  set scan_outputs [get_ports [lmap bit $bits {string cat "scan_out\[$bit\]"}]]
  set_input_delay {*}$outside -max $budget $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max $budget $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# scan_en is timed on clk_core alone. Its paths to the sample and register flops then fall
# under the core crossing bounds, which hold it to one core period there too.
# The flow times both modes at once on the mission clocks, where scan_en never switches. It gets
# the shift mode's budget there instead: 5 ns outside and a 10 ns bound, which leaves the same 5 ns
# inside that the shift mode times against its 10 ns clocks.
set outside [at_mean_arrival clk_core]
if {$::both_modes} {
  set_input_delay {*}$outside -max [expr {$scan_share * 10000.0}] [get_ports scan_en]
  set_max_delay -from [get_ports scan_en] 10000.0
} else {
  set_input_delay {*}$outside -max [expr {$scan_share * $::core_period}] [get_ports scan_en]
}
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
