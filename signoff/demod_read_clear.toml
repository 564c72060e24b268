include = "signoff/demod.limits.toml"

# Release 2.2: reg_rdata reads 0 while reg_ack is low, as a metal-only fix on the routed database
# of release 2.1 (make eco-spares ECO_NAME=read_clear). Below the goals everything repeats the
# release configuration (demod.toml), but the register port testbench, which is the patched one.
design = "build/eco/read_clear/design.json"

[files]
synth = "build/eco/read_clear/synth/demod.v"
def = "build/flow/orfs/results/asap7/demod/read_clear/6_final.def"
gds = "build/flow/orfs/results/asap7/demod/read_clear/6_final.gds"

# The final layout of release 2.1 is the start, and only wires and vias at M4 and below may
# change. The layers above are listed before the run, so a stray wire there fails.
[frozen]
start = "build/flow/orfs/results/asap7/demod/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]

# Goals set before the run: no cell added, removed, moved or resized, and the map's 8 nets
# (3 created, 5 changed) with 4 more for the router's repairs and for the tie net of a spare
# that a hold or slew repair through the map would use.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# the stack cut at M7, as the set-up script builds it
[platform]
lef = [
  "build/kit/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
]

[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/asap7/rcx_patterns.rules"

# ports outside the specification's budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The functional ports keep their mission budgets in shift mode, against the 10 ns clocks.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "err_*"
modes = ["shift"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

# memories
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# The kit ships only an empty stub for this memory, so the project's model stands in.
[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/fakeram7_128x64_model.sv"]

# No register field is wider than 10 bits, and the wider bits of a write are reserved and ignored.
[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits of a register write, ignored as the register port's specification states"

[[allow]]
what = "unread_input"
names = ["in_data[0]", "in_data[1]", "in_data[16]", "in_data[17]", "in_data[32]", "in_data[33]", "in_data[48]", "in_data[49]", "in_data[64]", "in_data[65]", "in_data[80]", "in_data[81]", "in_data[96]", "in_data[97]", "in_data[112]", "in_data[113]"]
reason = "the 14-bit data path takes the upper 14 bits of each 16-bit I and Q field, as the input stage's specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# resets: asserted at the pin, released through each domain's synchronizer
# The core's synchronized reset also clears the synchronizers that release it in the sample and
# register domains.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_reg_n", "u_core_reset.stages[1]"]
modes = ["func"]
reason = "asynchronous reset pins and the core reset, each released through a reset synchronizer of the receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_reg_n", "u_core_reset.stages[1]"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the pins reset the flops directly while the chains shift"

# sample input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_input.u_fifo.write_gray", "u_input.u_fifo.read_gray", "u_input.u_fifo.write_clear", "u_input.u_fifo.read_cleared"]
reason = "Gray-coded FIFO pointers and the registered clears of both sides"

[[crossing]]
scheme = "qualified"
from = ["u_input.u_fifo.g_entry*"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

# error reports and register accesses: request and acknowledge flags, and the words they hold
[[crossing]]
scheme = "synchroniser"
from = ["u_errors.request", "u_errors.acknowledge", "u_errors.sample_run", "u_regport.request", "u_regport.port_run", "u_regfile.acknowledge"]
reason = "handshake and run flags of the error report and the register port"

[[crossing]]
scheme = "qualified"
from = ["u_errors.held_phase", "u_errors.held_timing", "u_regport.access_address", "u_regport.access_data", "u_regport.access_write", "u_regfile.read_data"]
reason = "words held stable from the request until its synchronized acknowledge"

# Release 2.0: power on the workload at least 15% under release 1.1's 127.2 mW. The analysis of
# the release 1.1 layout puts the reachable figure near 97 mW (power_analysis).
[[goal]]
figure = "power_mw"
max = 108.1

# reg_rdata checked in every clk_reg cycle, 0 while reg_ack is low
[[extra_bench]]
top = "regport_tb"
files = ["build/eco/read_clear/source/tests/regport/regport_tb.sv"]
plusargs = ["+test=regport"]
