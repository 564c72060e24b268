# clock crossings
# The three clocks are asynchronous. Each crossing passes a Gray pointer or a toggle through a
# synchronizer, with its data held until the synchronized flag arrives. The path is bounded by the
# faster period of the pair so that the data and pointer bits arrive within one cycle of each
# other, and hold is not checked because the two edges have no fixed relation.
# The bounds start at the clocks, so they also bound scan_en's delay on the launching clock. Its
# delay on the capturing clock times it more tightly there (scan_port.sdc). Bounds started at the
# registers made synthesis miss the core clock by a further 200 ps.
# Hold is cut from the registers and memories of each clock instead, so that no port falls under
# these cuts. scan_en's delays on the other clocks are cut in scan_port.sdc, for a reason of their own.
set core_launch [all_registers -clock clk_core]
set sample_launch [all_registers -clock clk_sample]
set register_launch [all_registers -clock clk_reg]

# sample input FIFO into the core
set_max_delay -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core] $::core_period
# Asynchronous crossing sample to core: no hold relation between the clocks.
set_false_path -hold -from $sample_launch -to [get_clocks clk_core]

# FIFO read pointer and error reports back to the sample side
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample] $::core_period
# Asynchronous crossing core to sample: no hold relation between the clocks.
set_false_path -hold -from $core_launch -to [get_clocks clk_sample]

# register requests into the core
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $::core_period
# Asynchronous crossing register port to core: no hold relation between the clocks.
set_false_path -hold -from $register_launch -to [get_clocks clk_core]

# acknowledge and read data back to the register port
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $::core_period
# Asynchronous crossing core to register port: no hold relation between the clocks.
set_false_path -hold -from $core_launch -to [get_clocks clk_reg]
