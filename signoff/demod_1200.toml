# 1.2 GHz grade: the locked limits with the core clock at 833 ps; the bench runs at 0.833 ns.
include = ["signoff/demod_1200.limits.toml", "signoff/demod_common.toml"]
design = "design_1200.json"

# the flow's own results, or those of the ECO stage with -D variant=eco
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1200" }

# 1.2 GHz grade: power on the workload at most 100.2 mW, set before the layout run of release 3.1.
# Release 3.0 used 100.17 mW on the same RTL at 0.833 ns. The chains stitched by clock leaf change
# no clock and no function, and the scan hold buffers that they save switch with their flops'
# outputs in mission mode too, so power must not rise.
[[goal]]
figure = "power_mw"
max = 100.2
