# west edge, clk_sample
set sample_inputs [get_ports {in_data[*] in_valid in_sym_start}]
set sample_outputs [get_ports {err_timing[*] err_phase[*]}]
set outside [at_mean_arrival clk_sample]
set_input_delay {*}$outside -max 1600.0 $sample_inputs
set_input_delay {*}$outside -min 0.0 $sample_inputs
set_output_delay {*}$outside -max 330.0 $sample_outputs
set_output_delay {*}$outside -min 0.0 $sample_outputs

# The sample reset asserts asynchronously and is released through its synchronizer,
# so it is bounded by one sample period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_sample_n] $::sample_period
# Asynchronous reset input: its release is synchronized inside, so hold does not apply.
set_false_path -hold -from [get_ports rst_sample_n]
