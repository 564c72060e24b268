# east edge, clk_core
set core_inputs [get_ports out_ready]
set core_outputs [get_ports {out_i[*] out_q[*] out_weight[*] out_carrier[*] out_valid}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 420.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 420.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# The core reset asserts asynchronously and is released through its synchronizer,
# so it is bounded by one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $::core_period
# Asynchronous reset input: its release is synchronized inside, so hold does not apply.
set_false_path -hold -from [get_ports rst_core_n]
