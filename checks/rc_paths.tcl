# Point by point arrivals of given setup paths with one wire model, for the wire-delay split of the RC
# correlation report. A line a point: path number, pin, net, arrival (ps); a path not found gets "missing".

source $::env(TECH_DIR)/technology.tcl
set_thread_count 1

foreach file [concat $tech(lib_ss) $tech(lib_macros)] {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/prach_analyzer.func.sdc
set_propagated_clock [all_clocks]
switch $::env(MODEL) {
  global_route {
    source $::env(TECH_DIR)/parasitics.tcl
    estimate_parasitics -global_routing -spef_file $::env(SPEF_OUT)
  }
  spef {
    read_spef $::env(PARASITICS)
  }
  default {
    error "rc paths: unknown model $::env(MODEL)"
  }
}

proc find_point {name} {
  foreach command {get_pins get_ports get_cells} {
    set found [$command -quiet $name]
    if {[llength $found] > 0} {
      return $found
    }
  }
  return {}
}

set out [open $::env(OUT) w]
set pairs [open $::env(PAIRS)]
set number 0
while {[gets $pairs line] >= 0} {
  incr number
  lassign [split $line "\t"] from to
  set from_point [find_point $from]
  set to_point [find_point $to]
  set ends {}
  if {[llength $from_point] > 0 && [llength $to_point] > 0} {
    set ends [find_timing_paths -from $from_point -to $to_point -path_delay max]
  }
  if {[llength $ends] == 0} {
    puts $out "$number\tmissing"
    continue
  }
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {[llength $net] > 0 ? [get_full_name $net] : "-"}]
    puts $out [join [list $number $name $net_name [get_property $point arrival]] "\t"]
  }
}
close $pairs
close $out
puts "rc paths: $::env(MODEL) written to $::env(OUT)"
