# clock crossings
# The three clocks are asynchronous. Each crossing passes a Gray pointer or a toggle through a
# synchronizer, with its data held until the synchronized flag arrives. The path is bounded by the
# faster period of the pair so that the data and pointer bits arrive within one cycle of each
# other, and hold is not checked because the two edges have no fixed relation.

# sample input FIFO into the core
set_max_delay -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core] $::core_period
# Asynchronous crossing sample to core: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# FIFO read pointer and error reports back to the sample side
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample] $::core_period
# Asynchronous crossing core to sample: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# register requests into the core
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $::core_period
# Asynchronous crossing register port to core: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# acknowledge and read data back to the register port
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $::core_period
# Asynchronous crossing core to register port: no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
