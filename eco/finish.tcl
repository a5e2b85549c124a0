# Checks of the changed layout, and its database and netlist

source [file join [file dirname [info script]] .. flow common.tcl]

read_lef $tech(lef_tech)
foreach file [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $file
}
read_def $results/final.def

set reports $results/reports
file mkdir $reports
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.txt
report_design_area > $reports/final_area.txt

write_db $results/final.odb
write_verilog $results/final.v
