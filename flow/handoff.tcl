# Hand-off views of the routed block at one corner: Liberty and SPEF, and at SS also the LEF abstract

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set out $::env(HANDOFF_DIR)
set corner_libraries(SS) $tech(lib_ss)
set corner_libraries(TT) $tech(lib_tt)
set corner_libraries(FF) $tech(lib_ff)

# one corner a session, so that no view takes another corner's delays
foreach file [concat $corner_libraries($corner) $tech(lib_macros)] {
  read_liberty $file
}
read_db $results/final.odb

# The constraints come from a copy without outside driving cells, which would otherwise be counted into
# every arc of the timing view.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_DIR)/prach_analyzer.func.sdc
set_propagated_clock [all_clocks]

extract_routed
write_spef $out/prach_analyzer_$corner.spef
write_timing_model -library_name prach_analyzer_$corner $out/prach_analyzer_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/prach_analyzer.lef
}
