# south edge, clk_reg
set register_inputs [get_ports {reg_addr[*] reg_wdata[*] reg_we reg_req}]
set register_outputs [get_ports {reg_rdata[*] reg_ack}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 5000.0 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 5000.0 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# The register reset asserts asynchronously and is released through its synchronizer,
# so it is bounded by one register period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_reg_n] $::register_period
# Asynchronous reset input: its release is synchronized inside, so hold does not apply.
set_false_path -hold -from [get_ports rst_reg_n]
