# Fill, a check of the routing, and the final database, DEF and netlist

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/9_eco.odb

# The rows hold LVT and SLVT cells, and each gap is filled in the flavor of its neighbors.
filler_placement $tech(fill_cells)
global_connect
check_placement -verbose

set reports $results/reports
file mkdir $reports
drt::check_drc -output_file $reports/10_final_drc.rpt
check_antennas -report_file $reports/10_final_antennas.txt
report_design_area > $reports/10_final_area.txt

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
