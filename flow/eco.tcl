# Engineering change on the routed layout: timing and limits repaired on sign-off's parasitics where they
# are at hand, changed nets routed again

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries

# Sign-off's parasitics describe the final layout that it judged. The change starts from that layout and
# reads them only where it is the current final layout, exported by sign-off after it was written, and was
# routed from the current detailed route; otherwise it starts from the detailed route and extracts its own.
# Sign-off writes the DEF anew, so the two DEFs are compared by time and not by content.
proc file_hash {path} {
  lindex [exec sha256sum $path] 0
}
set judged [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : ""}]
set route_hash [file_hash $results/8_route.odb]
set signoff_parasitics 0
set export $judged/layout/export
if {$judged ne "" && [file exists $export.tcl] && [file exists $export.log] && [file exists $results/final.def]
    && [file exists $results/final.base] && [file exists $judged/parasitics/SS.spef]
    && [file exists $judged/parasitics/FF.spef]} {
  set file [open $results/final.base]
  set base [string trim [read $file]]
  close $file
  set file [open $export.tcl]
  regexp {set ::so::def "([^"]*)"} [read $file] -> exported
  close $file
  if {$base eq $route_hash && [info exists exported]
      && [file normalize $exported] eq [file normalize $results/final.def]
      && [file mtime $export.log] > [file mtime $results/final.def]} {
    set signoff_parasitics 1
  }
}

if {$signoff_parasitics} {
  read_db $results/final.odb
  remove_fillers
} else {
  read_db $results/8_route.odb
}
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
if {$signoff_parasitics} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_ss $judged/parasitics/SS.spef
    read_spef -corner ${mode}_ff $judged/parasitics/FF.spef
  }
  puts "eco: from the judged final layout, with sign-off's parasitics"
} else {
  extract_routed
  puts "eco: from the detailed route, with parasitics extracted here"
}
read_mode_constraints 1
report_stage 9_eco_before

global_route -start_incremental
repair_design
# After the tree only failing paths change, so that slack counted at an earlier stage is not given
# away for area.
repair_timing -setup -few_cells -setup_margin $flow(setup_margin_route)
repair_hold $flow(hold_margin) -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

set reports $results/reports
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1]
check_antennas -report_file $reports/9_eco_antennas.txt
save_stage 9_eco
set file [open $results/9_eco.base w]
puts $file $route_hash
close $file

extract_routed
read_mode_constraints 1
report_stage 9_eco
