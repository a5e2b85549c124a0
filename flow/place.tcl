# Global placement, timing driven, legalized, and timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/3_scan.odb
read_constraints func
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

global_placement -timing_driven -density $flow(place_density) -random_seed $flow(seed)

# spare cell groups at their planned places, legal with the rest and then fixed
source [file join [file dirname [info script]] spares.tcl]
place_spares $results/4_place_global.def $results/spare_plan.txt
detailed_placement
fix_spares
estimate_parasitics -placement

# slew, capacitance and fanout on the placed wires and setup to the stage's margin, then legal places for
# timing and the floorplan check
repair_design
repair_timing -setup -setup_margin $flow(setup_margin_place)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_design_area > $reports/4_place_area.txt
report_wns > $reports/4_place_timing.txt
report_tns >> $reports/4_place_timing.txt
report_worst_slack -max >> $reports/4_place_timing.txt
report_worst_slack -min >> $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $reports/4_place_timing.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/4_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.txt

save_stage 4_place
