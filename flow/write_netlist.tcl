# Netlist of a stage's layout for the equivalence check, without taps and fill

source [file join [file dirname [info script]] common.tcl]

read_db $results/$::env(STAGE).odb
write_verilog -remove_cells [concat $tech(tap_cell) $tech(fill_cells)] $::env(NETLIST_OUT)
