include = ["signoff/prach_analyzer.limits.toml", "signoff/prach_analyzer.common.toml"]
design = "design.json"
patience = 3

# The flow's change stage reads sign-off's parasitics of the detailed route (-D layout=build/pnr/8_route).
[vars]
layout = "build/pnr/final"

[files]
synth = "build/syn/prach_analyzer.v"
def = "$layout.def"
gds = "$layout.gds"

# The 1.0 GHz grade: the layout built for 1.1 GHz, timed at a 1,000 ps core period.
[[mode]]
name = "func"
sdc = ["constraints/prach_analyzer.func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/prach_analyzer.shift.sdc"]
vars = { CORE_PERIOD = "1000" }

# Power (specification, Power): from release 2.1 the SRAM clocks are gated, and the SRAMs' Liberty may take
# at most two thirds of release 2.0's 62.40 mW at 1.0 GHz, 41.6 mW. With the analysis figures (62.40 mW) and at
# most 17.2 mW that is not SRAM at TT on the sustained workload, power_mw is at most 121.2. Leakage stays at
# release 1.3's 2.935 mW (missed by release 1.4, met from release 1.5).
[[goal]]
figure = "power_mw"
max = 121.2

[[goal]]
figure = "leakage_power_mw"
max = 2.935
