# Release 1.3: the metal-only change of release 1.2 (DROPPED holds at 0xFFFF, CONFIG 7:4 reads revision 1).
# The patched sources, their synthesis and the changed layout are built by eco/eco.mk.
include = ["signoff/prach_analyzer.limits.toml", "signoff/prach_analyzer.common.toml"]
design = "build/eco/design.json"
patience = 3

[vars]
layout = "build/eco/pnr/final"

[files]
synth = "build/eco/syn/prach_analyzer.v"
def = "$layout.def"
gds = "$layout.gds"

# Only metal and via masks may change: the change starts from release 1.2's final layout as make rebuilds it.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is routed on M2 to M4 with V1 to V3 (specification, Metal-only changes): V4 and every layer above it keep release 1.2's masks"

# The change connects spare gates and adds, removes, moves or resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets whose pins the change moves (specification, Release 1.3)
[[goal]]
figure = "nets_rerouted"
max = 12
