# Setup paths of a layout at one corner and mode, with a stage's wire and clock model. A line a path:
# startpoint endpoint slack origin_arrival data_arrival instances

source $::env(TECH_DIR)/technology.tcl
source [file join [file dirname [info script]] .. flow extraction.tcl]
set_thread_count 1
set corner $::env(CORNER)
set mode $::env(MODE)

foreach file [concat $tech(lib_[string tolower $corner]) $tech(lib_macros)] {
  read_liberty $file
}
read_db $::env(DATABASE)

# Each stage's own wire and clock model: ideal clocks up to placement, the tree's arrivals after it;
# placement estimates up to the tree, global routes, the flow's extraction on routed wires, or a SPEF.
set model $::env(MODEL)
if {$model ni {placement clock_tree global_route extracted spef}} {
  error "path delays: unknown model $model"
}
set ::clock_tree_built [expr {$model ne "placement"}]
read_sdc $::env(SDC_DIR)/prach_analyzer.$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
switch $model {
  placement - clock_tree {
    source $::env(TECH_DIR)/parasitics.tcl
    estimate_parasitics -placement
  }
  global_route {
    source $::env(TECH_DIR)/parasitics.tcl
    estimate_parasitics -global_routing
  }
  extracted {
    extract_routed
  }
  spef {
    read_spef $::env(PARASITICS)
  }
}

# The delay counts from the launching clock pin, or from the port for paths from an input, so that the
# input delay, which follows the clock tree's mean arrival, is left out.
proc describe {path_end} {
  set start [get_property $path_end startpoint]
  set points [get_property $path_end points]
  set origin [get_property [lindex $points 0] arrival]
  set cells [get_cells -quiet -of_objects $start]
  if {[llength $cells] > 0} {
    set clock_pin [get_pins -quiet -of_objects $cells -filter is_clock==1]
    if {[llength $clock_pin] == 1} {
      set origin [get_property $clock_pin arrival_max_rise]
    }
  }
  set instances {}
  foreach point $points {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] > 0 && [lindex $instances end] ne [get_full_name $cell]} {
      lappend instances [get_full_name $cell]
    }
  }
  return [join [list [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $origin [sta::time_sta_ui [$path_end data_arrival_time]] \
    [join $instances ,]] "\t"]
}

# a pin, a port, or a register by its instance name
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
if {[info exists ::env(PAIRS)]} {
  # the same startpoint and endpoint as in another session; a pair that is not found gets a line of its own
  set pairs [open $::env(PAIRS)]
  while {[gets $pairs line] >= 0} {
    lassign [split $line "\t"] from to
    set from_point [find_point $from]
    set to_point [find_point $to]
    set ends {}
    if {[llength $from_point] > 0 && [llength $to_point] > 0} {
      set ends [find_timing_paths -from $from_point -to $to_point -path_delay max]
    }
    if {[llength $ends] == 0} {
      puts $out [join [list $from $to missing] "\t"]
    } else {
      puts $out [describe [lindex $ends 0]]
    }
  }
  close $pairs
} else {
  set count $::env(COUNT)
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach path_end $ends {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    puts $out [describe [lindex $entry 1]]
  }
}
close $out
puts "path delays: $corner $mode written to $::env(OUT)"
