# Shared set-up of the layout stages: technology, libraries and settings

source [file join [file dirname [info script]] settings.tcl]
source $::env(TECH_DIR)/technology.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $flow(threads)

proc read_libraries {} {
  global tech
  foreach file [concat $tech(lib_ss) $tech(lib_macros)] {
    read_liberty $file
  }
}

# Port budgets count from the mean clock arrival once the tree is built, so stages after the tree
# read the constraints again with tree_built at 1.
proc read_constraints {mode {tree_built 0}} {
  global tech
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC_DIR)/prach_analyzer.$mode.sdc
  source $::env(TECH_DIR)/parasitics.tcl
  set_dont_use $tech(dont_use)
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
