# Synthesis of prach_analyzer: gatesyn tools/synth.tcl OUT TECH SDC FILE..
lassign $argv out_dir tech_file sdc_file
set sources [lrange $argv 3 end]
source $tech_file
set_thread_count 8

# Slow corner for mapping, LVT before SLVT so that flops come in LVT; the macros' views come last.
read_liberty {*}$tech(lib_ss)
read_liberty {*}$tech(lib_macros)
set_dont_use [concat $tech(dont_use) [dict keys $tech(placed_by_step)]]
read_lef $tech(lef_tech) {*}$tech(lef_cells) {*}$tech(lef_macros)
flow_source [file join [file dirname $tech_file] parasitics.tcl]
set_tie_cells -high $tech(tie_high) -low $tech(tie_low)

# Registers stay as written, constant and equal ones too, so that the layout can be checked against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The scan swap finds the synchronizer flops by these modules.
set_keep_hierarchy sync_2ff reset_sync

read_rtl -top prach_analyzer {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/prach_analyzer.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 5 > $out_dir/paths.txt
