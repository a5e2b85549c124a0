# Engineering change on the routed layout: timing and limits repaired on sign-off's parasitics, changed nets
# routed again

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $results/8_route.odb
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

# Sign-off's extraction of the detailed route, so that hold is repaired on the figures that sign-off will
# read. The flow's own extraction has no coupling, and read 2 to 3 ps more hold slack.
set parasitics $::env(ROUTE_PARASITICS)
foreach mode {func shift} {
  read_spef -corner ${mode}_ss $parasitics/SS.spef
  read_spef -corner ${mode}_ff $parasitics/FF.spef
}
read_mode_constraints 1
report_stage 9_eco_before

global_route -start_incremental
repair_design
# Only paths under the target change, so that slack counted at an earlier stage is not given away for area.
repair_timing -setup -few_cells -setup_margin $flow(setup_target_eco)

# Leakage recovery. Repair takes SLVT cells wherever they gain time, and the block's leakage may not grow
# past release 1.3's, so an SLVT cell whose outputs keep the recovery slack in every mode goes back to its
# LVT twin, which has the same footprint and pins. Each swap costs a few ps on paths that have at least
# that much to spare, and the repair after it mends any that does not.
set recovered 0
foreach inst [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set twin [[ord::get_db] findMaster [string map {_75t_SL _75t_L} [get_property $inst ref_name]]]
  set db_inst [sta::sta_to_db_inst $inst]
  if {$twin eq "NULL" || [$db_inst isDoNotTouch]} {
    continue
  }
  # the clock tree keeps its cells
  set clock_cell 0
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    continue
  }
  set worst {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "" && $worst >= $flow(leakage_recovery_slack)} {
    $db_inst swapMaster $twin
    incr recovered
  }
}
puts "eco: $recovered SLVT cells back to LVT"
repair_timing -setup -few_cells -setup_margin $flow(setup_target_eco)
# hold last, since setup repair after the recovery may speed a path up again
repair_hold $flow(hold_margin_eco) -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

set reports $results/reports
detailed_route -output_drc $reports/9_eco_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1]
check_antennas -report_file $reports/9_eco_antennas.txt
save_stage 9_eco

extract_routed
read_mode_constraints 1
report_stage 9_eco
