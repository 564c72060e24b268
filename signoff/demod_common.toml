# The part of the sign-off configuration that both speed grades share: the layout's files, the
# kit, corners, ports outside the specification's budgets, memories, allowed items, inserted scan,
# crossings and the register port testbench. demod.toml (1.06 GHz) and demod_1200.toml (1.2 GHz)
# include it beside their own locked limits, and each sets its grade in its modes.

[files]
synth = "build/flow/synth/demod.v"
def = "build/flow/orfs/results/asap7/demod/$variant/6_final.def"
gds = "build/flow/orfs/results/asap7/demod/$variant/6_final.gds"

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
# register domains, and the register domain's clears the one that releases it in the core.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n", "rst_reg_n", "u_core_reset.stages[1]", "u_reg_reset.stages[1]"]
modes = ["func"]
reason = "asynchronous reset pins and the core and register resets, each released through a reset synchronizer of the receiving domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_sample_n", "rst_reg_n", "u_core_reset.stages[1]", "u_reg_reset.stages[1]"]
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


# reg_rdata checked in every clk_reg cycle, held between accesses
[[extra_bench]]
top = "regport_tb"
files = ["tests/regport/regport_tb.sv"]
plusargs = ["+test=regport"]
