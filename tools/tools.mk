# Commands that name the tools, included by the Makefile ahead of flow/flow.mk

# synthesis: SCRIPT OUT_DIR TECH_TCL SDC FILES..
SYNTHESIS = gatesyn tools/synth.tcl

# place and route: runs one Tcl stage and exits
LAYOUT = laypnr -exit
