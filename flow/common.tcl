# Shared set-up of the layout stages: technology, libraries and settings

source [file join [file dirname [info script]] settings.tcl]
source $::env(TECH_DIR)/technology.tcl
source [file join [file dirname [info script]] extraction.tcl]
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count $flow(threads)

# The core reset reaches the port gates through the synchronizer's clear arc, which the timer leaves out by
# default. Without it, repair sees only the arc of the test-mode mux, which cannot pass an edge in function.
set ::sta_preset_clear_arcs_enabled 1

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
  set_dont_use [concat $tech(dont_use) [dict keys $tech(placed_by_step)]]
}

# Slow and fast views for the stages from the clock tree on, which time both modes at both corners
proc read_corner_libraries {} {
  global tech
  foreach file [concat $tech(lib_ss) $tech(lib_ff) $tech(lib_macros)] {
    read_liberty $file
  }
}

proc define_scenes {} {
  global tech
  foreach mode {func shift} {
    set_mode $mode
  }
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty [concat $tech(lib_ss) $tech(lib_macros)]
    define_scene ${mode}_ff -mode $mode -liberty [concat $tech(lib_ff) $tech(lib_macros)]
  }
  source $::env(TECH_DIR)/parasitics.tcl
  set_dont_use [concat $tech(dont_use) [dict keys $tech(placed_by_step)]]
}

# Both modes' constraints, read again after the tree so that port budgets follow it
proc read_mode_constraints {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  foreach mode {func shift} {
    if {$tree_built} {
      # A new read adds to the constraints, so the planned arrivals and slews of the ideal clocks are taken
      # off first; the read sets the uncertainty again.
      set_mode $mode
      unset_clock_latency [all_clocks]
      unset_clock_transition [all_clocks]
      unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
      # latencies set for one clock come off for that clock only
      unset_clock_latency -clock clk_core \
        [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
      unset_clock_latency -clock clk_core \
        [get_pins -of_objects [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDF*"] -filter "name == CLK"]
    }
    read_sdc -mode $mode $::env(SDC_DIR)/prach_analyzer.$mode.sdc
    if {$tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# The cells on the core reset's paths to the port gates. These are maximum delays that ignore clock latency,
# with little room to give (specification, Resets at the pins), and neither the clock uncertainty nor hold
# repair's setup guard reaches them: hold repair once slowed them by downsizing a buffer that they share with
# the reset synchronizer's input, which needs hold padding against the port's minimum delay.
proc reset_path_cells {} {
  set cells {}
  foreach path_end [find_timing_paths -to [get_ports {s_axis_tready rec_valid}] -path_delay max \
                      -group_path_count 100 -endpoint_path_count 50] {
    foreach point [get_property $path_end points] {
      foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
        # a port's pin belongs to the top, which is no instance of the layout
        if {[sta::sta_to_db_inst $cell] ne "NULL" && [lsearch -exact $cells $cell] < 0} {
          lappend cells $cell
        }
      }
    }
  }
  return $cells
}

# Setup repair of the paths under the margin in two passes. The core reset's paths to the port gates were the
# worst ends of release 1.5, whose constraints counted the tree's insertion against them, and the repair,
# which takes the worst end first, stopped on them once it could win no more there and repaired nothing else:
# on the global routes of one layout the repair that changes a few cells a path resized 19 cells on the reset
# path, left rec_valid at 3.0 ps in shift and the butterfly paths under the margin. The first pass repairs in
# full, which on the same database took rec_valid to 37.6 ps; the second changes a few cells a path with the
# reset paths held out, their maximum delay loosened for the repair and set back to the interface's after it,
# and their cells kept. With reset_first 0 only the second pass runs: the routed change may not slow one reset
# path to speed the other, since both lie among the paths that the routed stage's margin judges (on one layout
# it downsized a buffer that they share and took 28 ps from s_axis_tready for 1 ps of rec_valid).
proc repair_setup {margin {reset_first 1}} {
  if {$reset_first} {
    # Every other cell is kept meanwhile: in full, the repair also rebuilt other paths of the set and took up
    # to 124 ps from them, past the clock-tree stage's margin on a second layout.
    set reset {}
    foreach cell [reset_path_cells] {
      dict set reset [get_full_name $cell] 1
    }
    set others {}
    foreach cell [get_cells *] {
      set db_inst [sta::sta_to_db_inst $cell]
      if {![dict exists $reset [get_full_name $cell]] && ![$db_inst isDoNotTouch] && ![[$db_inst getMaster] isBlock]} {
        lappend others $cell
      }
    }
    set_dont_touch $others
    repair_timing -setup -setup_margin $margin
    unset_dont_touch $others
  }
  set sdc [file join $::env(SDC_DIR) prach_analyzer.interface.sdc]
  set file [open $sdc]
  set text [read $file]
  close $file
  if {![regexp {set_max_delay\s+\$core_period\s+-ignore_clock_latency\s+-from\s+\[get_ports core_rst_n\]} $text]} {
    error "repair_setup: no maximum delay of one core cycle from core_rst_n in $sdc"
  }
  source [file join $::env(SDC_DIR) prach_analyzer.grade.sdc]
  set budget $core_period
  set ends [get_ports {s_axis_tready rec_valid}]
  set kept {}
  foreach cell [reset_path_cells] {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend kept $cell
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  foreach mode {func shift} {
    set_mode $mode
    set_max_delay [expr {10 * $budget}] -ignore_clock_latency -from [get_ports core_rst_n] -to $ends
  }
  set_mode func
  repair_timing -setup -few_cells -setup_margin $margin
  foreach mode {func shift} {
    set_mode $mode
    set_max_delay $budget -ignore_clock_latency -from [get_ports core_rst_n] -to $ends
  }
  set_mode func
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
}

# Hold repair with the hold list's buffers alone; the buffers that it places keep their cell from then on.
# The core reset's paths to the port gates keep their cells meanwhile.
proc repair_hold {margin args} {
  global tech
  set others [lmap cell [get_lib_cells */BUF*] {
    if {[get_name $cell] in $tech(hold_buffers)} continue
    set cell
  }]
  # Setup repair pads hold too, with any buffer; those buffers take the hold list's cell first.
  set hold_master [[ord::get_db] findMaster [lindex $tech(hold_buffers) 0]]
  foreach inst [get_cells -quiet hold*] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] getName] ni $tech(hold_buffers)} {
      $db_inst swapMaster $hold_master
    }
  }
  set_dont_use $others
  set kept {}
  foreach cell [reset_path_cells] {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend kept $cell
    }
  }
  if {[llength $kept] > 0} {
    set_dont_touch $kept
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
  unset_dont_use $others
  set_dont_use [concat $tech(dont_use) [dict keys $tech(placed_by_step)]]
  set_dont_touch [get_cells -quiet hold*]
}

# Latency of the registers' clock pins by clock and scene, clock gates and SRAMs left out, from the
# port budgets' own measure
proc report_clock_arrivals {path} {
  set file [open $path w]
  puts $file [format "%-9s %-9s %7s %9s %9s %9s %9s" clock scene pins min mean max spread]
  foreach clock {clk_core pclk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
      set times {}
      dict for {pin time} $pins {
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend times $time
        }
      }
      set times [lsort -real $times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $file [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $scene [llength $times] \
        [lindex $times 0] $mean [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  close $file
}

# slack by scene, the worst paths, and limits
proc report_stage {name} {
  global results
  set reports $results/reports
  file mkdir $reports
  file delete -force $reports/${name}_paths.txt
  set table [format "%-10s %10s %12s %10s %12s\n" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    set found [sta::find_scene $scene]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $found $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $found $side]]
    }
    append table [format "%-10s %10.1f %12.1f %10.1f %12.1f\n" $scene {*}$values]
  }
  set file [open $reports/${name}_timing.txt w]
  puts -nonewline $file $table
  close $file
  puts $table
  foreach scene {func_ss func_ff shift_ss shift_ff} {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 >> $reports/${name}_paths.txt
    report_checks -scenes $scene -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -digits 1 >> $reports/${name}_paths.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.txt
  if {$::clock_tree_built} {
    report_clock_arrivals $reports/${name}_clocks.txt
  }
  report_design_area > $reports/${name}_area.txt
}

# the slack of the worst output pin of a cell, empty where none is timed
proc worst_pin_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Leakage recovery: SLVT cells back to their LVT twins (same footprint and pins), one at a time, each timed as
# it is made and taken back if a path falls under the floor. The stage margins judge the 500 worst paths of
# the final layout, so the floor is the slack of the recovery set's last register (twice as many): the paths
# under it are left as they are, and the 500 worst are among them; every other path may fall to the floor but
# not past it, so none joins the judged set. The floor stands as the function mode's setup uncertainty while
# the recovery runs. The core reset's maximum delays to the port gates, which the uncertainty does not reach,
# keep their cells, and so does the clock tree.
proc recover_leakage {set_size guard} {
  set uncertainty_setup 30
  set_mode func
  set worst {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $worst $inst] || [dict get $worst $inst] > $slack} {
      dict set worst $inst $slack
    }
  }
  set ranked [lsort -real [dict values $worst]]
  set floor [lindex $ranked [expr {min([llength $ranked], $set_size) - 1}]]
  set_clock_uncertainty -setup [expr {$uncertainty_setup + $floor + $guard}] [get_clocks clk_core]

  set reset_cells {}
  foreach cell [reset_path_cells] {
    dict set reset_cells [get_full_name $cell] 1
  }
  # the cells with the most slack first
  set candidates {}
  foreach inst [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
    set twin [[ord::get_db] findMaster [string map {_75t_SL _75t_L} [get_property $inst ref_name]]]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$twin eq "NULL" || [$db_inst isDoNotTouch] || [dict exists $reset_cells [get_full_name $inst]]} {
      continue
    }
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set slack [worst_pin_slack $outputs]
    if {$slack ne "" && $slack > 0} {
      lappend candidates [list $slack $db_inst $twin $outputs]
    }
  }
  set recovered 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate before db_inst twin outputs
    set own [$db_inst getMaster]
    $db_inst swapMaster $twin
    set after [worst_pin_slack $outputs]
    if {$after eq "" || $after < 0} {
      $db_inst swapMaster $own
    } else {
      incr recovered
    }
  }
  set_mode func
  set_clock_uncertainty -setup $uncertainty_setup [get_clocks clk_core]
  puts [format "leakage recovery: floor %.1f ps (register %d by slack), %d SLVT cells back to LVT of %d tried" \
    $floor $set_size $recovered [llength $candidates]]
}

# Setup budgets for hold repair on the routed layout: a hold buffer at a register's input slows every path into
# it alike, so each register's setup uncertainty in the function mode is raised by the slack that it may keep:
# its slack less the routed stage's margin and the guard where it may be among the 500 worst paths that the
# stage margins judge (under the recovery floor of recover_leakage), the floor above it, and never less than
# the target. Hold repair does not pad past a setup uncertainty, so it pads a path of that set only within its
# budget. Returns the registers' clock pins, for clear_setup_budgets.
proc set_setup_budgets {set_size margin guard target} {
  set uncertainty_setup 30
  set_mode func
  set worst {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter is_clock==1]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set name [get_full_name $clock_pin]
    if {![dict exists $worst $name] || [lindex [dict get $worst $name] 1] > $slack} {
      dict set worst $name [list $clock_pin $slack]
    }
  }
  set ranked [lsort -real [lmap entry [dict values $worst] {lindex $entry 1}]]
  set floor [lindex $ranked [expr {min([llength $ranked], $set_size) - 1}]]
  set pins {}
  dict for {name entry} $worst {
    lassign $entry clock_pin slack
    set budget [expr {max($target, min($floor, $slack - $margin + $guard))}]
    set_clock_uncertainty -setup [expr {$uncertainty_setup + $budget}] $clock_pin
    lappend pins $clock_pin
  }
  puts [format "setup budgets: %d registers, floor %.1f ps" [llength $pins] $floor]
  return $pins
}

proc clear_setup_budgets {pins} {
  set_mode func
  foreach pin $pins {
    unset_clock_uncertainty -setup $pin
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and inverters; empty if there is none.
proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
