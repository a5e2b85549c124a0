# Hand-off timing view of the routed block at one corner and mode

source [file join [file dirname [info script]] common.tcl]
set_thread_count 1

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)

# one corner a session, so that no view takes another corner's delays
foreach file [concat $tech(lib_[string tolower $corner]) $tech(lib_macros)] {
  read_liberty $file
}
read_db $results/final.odb
read_spef $out/prach_analyzer_$corner.spef

# The hand-off constraints are read without their driving cells, which write_timing_model would otherwise
# count into every arc of the view.
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name prach_analyzer_${mode}_$corner $::env(VIEW_DIR)/prach_analyzer_${mode}_$corner.lib

# with VIEWS=all: the abstract, in which every layer in use is blocked over the whole block and the supply
# pins are the M9 straps, and the netlist without taps, fill and decaps
if {$::env(VIEWS) eq "all"} {
  write_abstract_lef -bloat_occupied_layers $out/prach_analyzer.lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/prach_analyzer.v
}
