# Guinet-DEMOD, the four-branch OFDM diversity demodulator, compact outline, 1.2 GHz grade: the
# limits of the statement of work with the core clock at 833 ps, on a 4:3 die of at most 90% of
# the base outline's area. Slow corner SS 0.63 V 100 C with 5% OCV, hold also at FF. Stack cut to M7.
kind = "block"
kit = "asap7"

# about 50,000 instances planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

# each SRAM is taken at 4 mW for power and IR drop
[power]
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# functional mode: setup uncertainty 3% of each period, hold 10 ps; core clock at 1.2 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.1221]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# west edge: four branches of 16-bit I and Q, valid and symbol start
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 1.6]

# west edge: timing and phase error reports to the front end
[[timing.port]]
name = "err_*"
modes = ["func"]
output_ns = [0.0, 0.33]

# east edge: combined carrier, weight sum, carrier index, valid and ready
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# south edge: register port, request and acknowledge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# one combined carrier every four core cycles: a symbol's 512 carriers in 2,048 cycles
[[goal]]
figure = "bench_symbol_cycles"
max = 2048

# compact outline: 4:3, long side east-west, at most 90% of the base die of 250.614 x 187.920 um
[[goal]]
figure = "die_area_um2"
max = 42386
