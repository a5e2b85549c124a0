# The worst paths of the final layout at one corner and mode on sign-off's parasitics, with both clock
# arrivals and the delay of each cell and wire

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

report_checks -path_delay $::env(DELAY) -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 1 > $::env(OUT)
