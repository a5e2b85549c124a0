# Setup of the SRAM clock gates' enables on the final layout at one corner and mode: every gate ahead of an
# SRAM clock pin, with the worst path into its enable

source $::env(TECH_DIR)/technology.tcl
set_thread_count 1
set corner $::env(CORNER)
set mode $::env(MODE)

foreach file [concat $tech(lib_[string tolower $corner]) $tech(lib_macros)] {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/prach_analyzer.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

# the gate that drives each SRAM clock pin
set enables {}
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
  set net [get_nets -of_objects [get_pins -of_objects $sram -filter "name == clk"]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set gate [get_cells -of_objects $driver]
  if {![string match ICG* [get_property $gate ref_name]]} {
    error "gate enable paths: [get_full_name $sram] is clocked by [get_full_name $gate], not a clock gate"
  }
  lappend enables [get_pins -of_objects $gate -filter "name == ENA"]
}
if {[llength $enables] == 0} {
  error "gate enable paths: no SRAM in the layout"
}

set out [open $::env(OUT) w]
puts $out "gates [llength $enables]"
close $out
report_checks -path_delay max -to $enables -group_path_count [llength $enables] -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(OUT)
report_checks -path_delay max -to $enables -format full_clock_expanded -fields {input_pin slew cap fanout} \
  -digits 1 >> $::env(OUT)
