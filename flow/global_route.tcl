# Global route on M2 to M7, timing repair on its wires, and antenna check

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

read_corner_libraries
read_db $results/6_cts.odb
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)
set_global_routing_layer_adjustment $tech(signal_layers) $flow(groute_adjustment)
estimate_parasitics -placement
read_mode_constraints 1

set reports $results/reports
file mkdir $reports
tee -file $reports/7_global_route_congestion.txt \
  {global_route -congestion_report_file $reports/7_congestion.rpt -verbose}
estimate_parasitics -global_routing
report_stage 7_global_route_first

# SRAM clocks padded into their band at SS and kept above the writes' bound at FF, where the global-route
# estimate lies within a few ps of sign-off's
set leads [pad_sram_clocks $flow(sram_clock_route_low) $flow(sram_clock_route_high) $flow(sram_clock_fast_low) \
  $flow(sram_clock_route_rounds)]
puts [format "sram clock: leads %.1f to %.1f ps at SS, from %.1f ps at FF" \
  [tcl::mathfunc::min {*}[lmap lead [dict values $leads] {lindex $lead 0}]] \
  [tcl::mathfunc::max {*}[lmap lead [dict values $leads] {lindex $lead 1}]] \
  [tcl::mathfunc::min {*}[lmap lead [dict values $leads] {lindex $lead 2}]]]

# repair on the global routes, which are then updated where cells changed
global_route -start_incremental
repair_design
# After the tree only failing paths change, so that slack counted at an earlier stage is not given
# away for area.
repair_setup $flow(setup_margin_groute)
# Leakage recovery on the global routes, whose estimate lies within 5% of extraction, ahead of hold repair, so
# that hold is padded on the paths as the recovery leaves them; from here on it costs the stage margins nothing.
recover_leakage $flow(leakage_recovery_set) $flow(leakage_recovery_guard)
repair_setup $flow(setup_margin_groute)
repair_hold $flow(hold_margin_groute) -hold_missed_only
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing

# ASAP7's LEF has no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $reports/7_antennas.txt]
puts "global route: $antennas antenna violations"

report_stage 7_global_route
save_stage 7_global_route
