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

# Power (specification, Power): from release 2.1 the SRAM clocks are gated, and the SRAMs' Liberty may take
# at most two thirds of release 2.0's 68.34 mW at 1.1 GHz, 45.6 mW. With the analysis figures (62.40 mW) and at
# most 18.9 mW that is not SRAM at TT on the sustained workload, power_mw is at most 126.9. Leakage at TT is
# held to the 1.0 GHz grade's 2.935 mW, since both grades sign one layout.
[[goal]]
figure = "power_mw"
max = 126.9

[[goal]]
figure = "leakage_power_mw"
max = 2.935
