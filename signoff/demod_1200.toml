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

# 1.2 GHz grade: power on the workload at most 108.1 mW, the block's budget since release 2.0, set
# before the layout run. The workload runs at 0.833 ns here. Of release 2.1's 96.0 mW at 1.06 GHz,
# 48 mW is the twelve memories' fixed 4 mW each; the other 48 mW scaled by 943/833 gives about
# 54 mW, so about 102 mW before the added leakage of LVT as the base Vt, which counts too.
[[goal]]
figure = "power_mw"
max = 108.1
