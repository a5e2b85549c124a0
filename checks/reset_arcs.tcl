# Reset assertion through the synchronizers' clear arcs, at SS in one mode on sign-off's parasitics. The
# timer leaves preset and clear arcs out by default, sign-off's too, and then times the core reset's path to
# the port gates through the test-mode mux alone, which in function mode cannot pass an edge.

source $::env(TECH_DIR)/technology.tcl
set_thread_count 1
set ::sta_preset_clear_arcs_enabled 1

foreach file [concat $tech(lib_ss) $tech(lib_macros)] {
  read_liberty $file
}
read_db $::env(DATABASE)

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/prach_analyzer.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)

set failed 0
set out [open $::env(OUT) w]

# every end that a reset pin reaches within its bound, by its worst path
foreach port {core_rst_n presetn} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 10000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    puts $out "$mode $port: no timed path"
    incr failed
    continue
  }
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name [get_property $end endpoint]]
    }
    if {$slack < 0} {
      puts $out [format "%s %s: %s misses by %.1f ps" $mode $port \
                   [get_full_name [get_property $end endpoint]] [expr {-$slack}]]
      incr failed
    }
  }
  puts $out [format "%s %s: %d ends, worst %.1f ps at %s" $mode $port [llength $ends] $worst $worst_end]
}

# In function mode the port gates must be reached through the first pair's clear arc, and in shift mode
# through the test-mode bypass; a missing path means that the check timed something else.
set through {}
if {$mode eq "func"} {
  set through [list -through [get_pins -of_objects [get_cells {u_core_reset/sync_q[1]*}] -filter "direction == output"]]
}
foreach gate {rec_valid s_axis_tready} {
  set path [find_timing_paths -from [get_ports core_rst_n] {*}$through -to [get_ports $gate] -path_delay max]
  if {[llength $path] == 0} {
    puts $out "$mode core_rst_n to $gate: no timed path"
    incr failed
    continue
  }
  set slack [get_property [lindex $path 0] slack]
  puts $out [format "%s core_rst_n to %s: %.1f ps" $mode $gate $slack]
  with_output_to_variable report {report_checks -from [get_ports core_rst_n] {*}$through -to [get_ports $gate] \
                                    -path_delay max -format full -digits 1}
  puts $out $report
}
close $out

if {$failed > 0} {
  puts "reset arcs: FAIL in $mode, $failed misses (see $::env(OUT))"
  exit 1
}
puts "reset arcs: pass in $mode (see $::env(OUT))"
