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

# Long nets of near-critical paths, for the spacing that the detailed-route stage gives them: signal nets
# whose pins span flow(spaced_net_span) or more and whose driver has flow(spaced_net_slack) or less of setup
# slack on the global routes. Only listed here; the database keeps no trace of them.
proc list_long_nets {min_span max_slack list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $list w]
  puts $file "# net\tspan_um\tslack_ps: span at least $min_span um, slack at most $max_slack ps on the global routes"
  set count 0
  set total 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [get_ports -quiet [$bterm getName]]
      }
    }
    if {[llength $xs] < 2 || [llength $driver] != 1} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span < $min_span} {
      continue
    }
    set slack [get_property $driver slack_max]
    if {![string is double -strict $slack] || $slack > $max_slack} {
      continue
    }
    puts $file [format "%s\t%.1f\t%.1f" [$net getName] $span $slack]
    incr count
    set total [expr {$total + $span}]
  }
  close $file
  puts [format "spaced nets: %d nets of %.0f um span or more and %.0f ps of slack or less listed, %.0f um in all" \
    $count $min_span $max_slack $total]
}
list_long_nets $flow(spaced_net_span) $flow(spaced_net_slack) $results/7_spaced_nets.txt

save_stage 7_global_route
