# Extraction of a routed database, shared by the layout stages and the checks that time them

# Sign-off sets the cut layers' resistance on the technology before it
# extracts, and the flow does the same: without it the extracted clock latency came out up to 40 ps under
# sign-off's at SS.
proc extract_routed {} {
  global tech
  set file [open $::env(TECH_DIR)/parasitics.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $file
  extract_parasitics -for_timing -ext_model_file $tech(platform)/rcx_patterns.rules
}
