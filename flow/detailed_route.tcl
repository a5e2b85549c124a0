# Detailed route, and timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $results/7_global_route.odb
define_scenes
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set reports $results/reports
file mkdir $reports
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $tech(signal_layers) -] 0] \
  -top_routing_layer [lindex [split $tech(signal_layers) -] 1]
check_antennas -report_file $reports/8_route_antennas.txt

# Write the database before extraction, which drops the router's patches.
save_stage 8_route

extract_routed
read_mode_constraints 1
report_stage 8_route
