# Detailed route, and timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $results/7_global_route.odb
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set reports $results/reports
file mkdir $reports

# Long nets of near-critical paths route with twice the spacing from M4 up (a non-default rule): the layer
# values price a wire at the mean neighbourhood, and a long run between two neighbours on the next tracks
# extracted up to 1.7 times that (release 2.1's core reset to rec_valid, three 65 um runs on M6 in a full
# band). The rule is given after the global routes, which stay those that the estimate read: given before
# them, the global router priced the spaced nets itself and its estimate read the core reset's path 8% slow.
# Chosen by the span of the net's pins and the worst setup slack at its driver on the global routes.
# Both modes' constraints are read ahead of the router for that choice, so the router also spends layers
# and spacing by slack on every net. Without timing it put spaced nets on M2 and M3, where the rule is
# single, or left the core reset's chain as slow as before; with it the near-critical paths extract a little
# faster than the estimate (run record of release 2.2, Attempts).
proc space_long_nets {rule min_span max_slack report} {
  global flow
  create_ndr -name $rule -spacing [list M2:M3 *1 M4:$flow(top_signal_layer) *2]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report w]
  puts $file "# net\tspan_um\tslack_ps: nets given $rule (span at least $min_span um, slack at most $max_slack ps)"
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
    assign_ndr -ndr $rule -net [$net getName]
    puts $file [format "%s\t%.1f\t%.1f" [$net getName] $span $slack]
    incr count
    set total [expr {$total + $span}]
  }
  close $file
  puts [format "spaced nets: %d nets of %.0f um span or more and %.0f ps of slack or less given %s, %.0f um in all" \
    $count $min_span $max_slack $rule $total]
}
read_mode_constraints 1
estimate_parasitics -global_routing
space_long_nets $flow(spaced_net_rule) $flow(spaced_net_span) $flow(spaced_net_slack) $reports/8_spaced_nets.txt

detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1]
check_antennas -report_file $reports/8_route_antennas.txt

# Write the database before extraction, which drops the router's patches.
save_stage 8_route

extract_routed
read_mode_constraints 1
report_stage 8_route
