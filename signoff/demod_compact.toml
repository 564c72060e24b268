# Compact outline, 1.06 GHz grade: the locked limits of the compact outline, core clock at 943 ps;
# the bench runs at 0.943 ns. The layout is the compact outline's (OUTLINE=compact).
include = ["signoff/demod_compact.limits.toml", "signoff/demod_common.toml"]
design = "design.json"

# the flow's own results of the compact outline
[vars]
variant = "compact"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/demod.sdc"]
vars = { GRADE = "1060" }

# The power goal of the base outline at this grade: at least 15% under release 1.1's 127.2 mW.
[[goal]]
figure = "power_mw"
max = 108.1
