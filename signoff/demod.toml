# 1.06 GHz grade: the statement of work's limits, core clock at 943 ps; the bench runs at 0.943 ns.
include = ["signoff/demod.limits.toml", "signoff/demod_common.toml"]
design = "design.json"

# the flow's own results, or those of the ECO stage with -D variant=eco
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

# Release 2.0: power on the workload at least 15% under release 1.1's 127.2 mW. The analysis of
# the release 1.1 layout puts the reachable figure near 97 mW (power_analysis).
[[goal]]
figure = "power_mw"
max = 108.1
