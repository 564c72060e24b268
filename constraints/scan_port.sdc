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

# scan enable
# scan_en reaches the flops and clock gates of all three domains, so it takes an input delay against
# each clock, with the chains' share of the period.
# The flow times both modes at once on the mission clocks, where scan_en never switches. It gets
# the shift mode's budget there instead: 5 ns outside on every clock and a 10 ns bound, which
# leaves the same 5 ns inside that the shift mode times against its 10 ns clocks.
set scan_enable [get_ports scan_en]
set add {}
foreach {clock period} [list clk_core $::core_period clk_sample $::sample_period clk_reg $::register_period] {
  if {$::both_modes} {
    set period 10000.0
  }
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max [expr {$scan_share * $period}] {*}$add $scan_enable
  set_input_delay {*}$outside -min 0.0 {*}$add $scan_enable
  set add -add_delay
}
if {$::both_modes} {
  set_max_delay -from $scan_enable 10000.0
}

# scan and test enables by clock
set enables {}
foreach pin [get_fanout -from $scan_enable -endpoints_only] {
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    foreach clock [get_property $input clocks] {
      dict lappend enables [get_name $clock] $pin
    }
  }
}

# Hold at the flops and gates of a domain is checked against scan_en's delay on that domain's clock.
# The delays on the other two clocks describe the same edge against another clock's tree, and the
# flow's mission clocks have no fixed relation at all.
set scan_clocks {clk_core clk_sample clk_reg}
foreach clock $scan_clocks {
  if {[dict exists $enables $clock]} {
    set others [lsearch -all -inline -not -exact $scan_clocks $clock]
    set_false_path -hold -from [get_clocks $others] -to [dict get $enables $clock]
  }
}
