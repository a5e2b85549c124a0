# The worst hold path through each hold buffer of the final layout at one corner and mode, on sign-off's
# parasitics: buffer, startpoint, endpoint, the clock arrivals at both ends and the slack (ps), tab-separated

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

# Arrival at the clock pin of one end of a path, from the launch or the capture part of its report. The end's
# clock pin is the first line of that part that names a pin of the end's own instance.
proc clock_arrival {lines name kind} {
  if {[string match "input port*" $kind]} {
    return port
  }
  if {[string match "output port*" $kind]} {
    return NA
  }
  foreach line $lines {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)} $line -> time pin]
        && [string first "$name/" $pin] == 0} {
      return $time
    }
  }
  if {[regexp {flip-flop|latch|clock gating} $kind]} {
    error "no clock pin of $name in the path report"
  }
  return NA
}

# one report each, the worst of its path groups
set out [open $::env(OUT) w]
puts $out "# $mode $corner, worst hold path through each hold buffer of $::env(DATABASE), from checks/hold_paths.tcl"
set started [clock milliseconds]
set buffers 0
set unreached 0
foreach cell [get_cells hold*] {
  set buffer [get_full_name $cell]
  if {![regexp {^hold\d+$} $buffer]} {
    continue
  }
  incr buffers
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $pin] != 1} {
    error "$buffer has [llength $pin] input pins"
  }

  sta::redirect_string_begin
  report_checks -path_delay min -through $pin -format full_clock_expanded -digits 1
  set report [sta::redirect_string_end]

  if {[string match "*No paths found*" $report]} {
    puts $out [join [list $buffer none none NA NA NA] \t]
    incr unreached
    continue
  }

  set worst {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $report] \x01] 1 end] {
    set lines [split $block \n]
    set arrival_line [lsearch -regexp $lines {data arrival time$}]
    if {![regexp {^(\S+)\s+\(([^)]*)\)} $block -> startpoint start_kind]
        || ![regexp {\nEndpoint: (\S+)\s+\(([^)]*)\)} $block -> endpoint end_kind]
        || ![regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]
        || $arrival_line < 0} {
      error "can't read the hold path report of $buffer:\n$report"
    }
    if {$worst eq {} || $slack < [lindex $worst end]} {
      set launch [clock_arrival [lrange $lines 0 $arrival_line] $startpoint $start_kind]
      set capture [clock_arrival [lrange $lines $arrival_line end] $endpoint $end_kind]
      set worst [list $buffer $startpoint $endpoint $launch $capture $slack]
    }
  }
  if {$worst eq {}} {
    error "can't read the hold path report of $buffer:\n$report"
  }
  puts $out [join $worst \t]
}
close $out

if {$buffers == 0} {
  error "no hold buffer found by name"
}
puts "hold paths: $buffers buffers, $unreached without a hold path, [expr {([clock milliseconds] - $started) / 1000.0}] s\
  for the reports"
