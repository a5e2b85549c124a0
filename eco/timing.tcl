# Slack of the paths that the change touches, with the flow's extraction or with sign-off's parasitics
# (SPEF_DIR), against the change's margins

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(SETUP_MARGIN)]} {
  set eco(setup_margin) $::env(SETUP_MARGIN)
}

read_corner_libraries
read_db $results/final.odb
define_scenes
if {[info exists ::env(SPEF_DIR)]} {
  foreach mode {func shift} {
    read_spef -corner ${mode}_ss $::env(SPEF_DIR)/SS.spef
    read_spef -corner ${mode}_ff $::env(SPEF_DIR)/FF.spef
  }
  set source "sign-off's parasitics"
} else {
  extract_routed
  set source "the flow's extraction"
}
read_mode_constraints 1

# the change's gates and the drivers of the nets that it taps
set pins {}
set file [open $::env(PLAN)]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "reroute"} continue
  set net [[ord::get_db_block] findNet [lindex $fields 1]]
  if {$net eq "NULL"} {
    # the release's layout, timed before the change, lacks the change's new nets
    if {[info exists ::env(BEFORE)]} continue
    error "timing: no net [lindex $fields 1] in the changed layout"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  lappend pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}
close $file

set out [open $::env(REPORT) w]
puts $out "# Worst slack through each driver of a changed net (ps), $source"
puts $out [format "%-28s %10s %10s %10s %10s" pin func_ss_setup shift_ss_setup func_ff_hold func_ss_hold]
set failed 0
foreach pin $pins {
  set values {}
  foreach {scene side} {func_ss max shift_ss max func_ff min func_ss min} {
    set path [find_timing_paths -through [get_pins $pin] -scenes $scene -path_delay $side]
    if {$path eq ""} {
      lappend values unconstrained
      continue
    }
    set slack [sta::time_sta_ui [$path slack]]
    lappend values [format %.1f $slack]
    set margin [expr {$side eq "max" ? $eco(setup_margin) : $eco(hold_margin)}]
    if {$slack < $margin} {
      puts "timing: $pin leaves $slack ps in $scene, under the change's margin of $margin ps"
      set failed 1
    }
  }
  puts $out [format "%-28s %10s %10s %10s %10s" $pin {*}$values]
}
close $out
puts [exec cat $::env(REPORT)]
if {$failed} {
  error "timing: a path through the change is under its margin"
}
