# speed grade
# One setting, GRADE, selects the core clock: 1200 for the 1.2 GHz grade (833 ps), 1060 for the
# 1.06 GHz grade of the statement of work (943 ps). The flow takes it from the environment and each
# sign-off configuration from its modes' variables, so that all read these same files. A missing or
# unknown grade stops the read rather than fall back to either period.
if {[info exists ::GRADE]} {
  set ::grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set ::grade $::env(GRADE)
} else {
  error "clocks.sdc: GRADE is not set (1200 or 1060)"
}
switch -- $::grade {
  1200 { set ::grade_core_period 833.0 }
  1060 { set ::grade_core_period 943.0 }
  default { error "clocks.sdc: unknown GRADE '$::grade' (1200 or 1060)" }
}

# periods
if {$::scan_shift} {
  set ::core_period 10000.0
  set ::sample_period 10000.0
  set ::register_period 10000.0
} else {
  set ::core_period $::grade_core_period
  set ::sample_period 4069.0
  set ::register_period 10000.0
}

create_clock -name clk_core -period $::core_period [get_ports clk_core]
create_clock -name clk_sample -period $::sample_period [get_ports clk_sample]
create_clock -name clk_reg -period $::register_period [get_ports clk_reg]

# uncertainty
# Setup takes 3% of each period, rounded up to 0.1 ps so that it never falls below the budget.
foreach {clock period} [list clk_core $::core_period clk_sample $::sample_period clk_reg $::register_period] {
  set_clock_uncertainty -setup [expr {ceil(0.03 * $period * 10.0) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold 10.0 [get_clocks $clock]
}
