# Compact outline, 1.2 GHz grade: the locked limits of the compact outline with the core clock at
# 833 ps; the bench runs at 0.833 ns. The layout is the compact outline's (OUTLINE=compact).
include = ["signoff/demod_compact_1200.limits.toml", "signoff/demod_common.toml"]
design = "design_1200.json"

# the flow's own results of the compact outline
[vars]
variant = "compact"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1200" }

# Power on the workload at most 100.2 mW, the goal of the base outline at this grade, set before
# the first compact layout run: the same RTL and the same mode of work on a smaller die, whose
# shorter wires must not cost power.
[[goal]]
figure = "power_mw"
max = 100.2
