# Detailed route, and timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $results/7_global_route.odb
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set reports $results/reports
file mkdir $reports

# Long nets of near-critical paths route with twice the spacing on every signal layer (a non-default rule): the layer
# values price a wire at the mean neighbourhood, and a long run between two neighbours on the next tracks
# extracted up to 1.7 times that (release 2.1's core reset to rec_valid, three 65 um runs on M6 in a full
# band). The global-route stage chooses them on its own timing and lists them; the rule is given here, after
# the global routes, which stay those that the estimate read (given before them, the global router priced
# the spaced nets itself and its estimate read the core reset's path 8% slow). No constraints are read
# ahead of the router: with timing loaded the router spends spacing and layers by slack on every net, and
# the estimate then read the stream's paths up to 5% slow. The spacing holds on M2 and M3 too: where those
# kept single spacing, the routers took them as the spaced nets' cheapest layers and ran 48 to 56 um of M2,
# two and a half times M6's resistance.
proc space_listed_nets {rule list} {
  global flow
  if {![file exists $list]} {
    error "spaced nets: no list $list from the global-route stage"
  }
  create_ndr -name $rule -spacing [list M2:$flow(top_signal_layer) *2]
  set block [ord::get_db_block]
  set file [open $list]
  set count 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set name [lindex [split $line "\t"] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spaced nets: $name of $list is not in the design"
    }
    assign_ndr -ndr $rule -net $name
    incr count
  }
  close $file
  puts "spaced nets: $count nets of $list given $rule"
}
space_listed_nets $flow(spaced_net_rule) $results/7_spaced_nets.txt

detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1]
check_antennas -report_file $reports/8_route_antennas.txt

# Write the database before extraction, which drops the router's patches.
save_stage 8_route

extract_routed
read_mode_constraints 1
report_stage 8_route
