include = ["signoff/prach_analyzer_1100.limits.toml", "signoff/prach_analyzer.common.toml"]
design = "design_1100.json"
patience = 3

[vars]
layout = "build/pnr/final"

[files]
synth = "build/syn/prach_analyzer.v"
def = "$layout.def"
gds = "$layout.gds"

# The 1.1 GHz grade, which the layout is built for.
[[mode]]
name = "func"
sdc = ["constraints/prach_analyzer.func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_analyzer.shift.sdc"]
vars = { CORE_PERIOD = "909" }

# Power (specification, Power): at most 18.9 mW that is not SRAM at TT on the sustained workload at 1.1 GHz,
# with the SRAM lines at 130.74 mW (their Liberty at the 909 ps workload, 68.34 mW, and the analysis figures,
# 62.40 mW), and at most 3.0 mW of leakage at TT.
[[goal]]
figure = "power_mw"
max = 149.6

[[goal]]
figure = "leakage_power_mw"
max = 3.0
