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
