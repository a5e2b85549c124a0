# Shared set-up of the layout stages: technology, libraries and settings

source [file join [file dirname [info script]] settings.tcl]
source $::env(TECH_DIR)/technology.tcl
source [file join [file dirname [info script]] extraction.tcl]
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
      # A new read adds to the constraints, so the planned arrivals of the ideal clocks are taken off first.
      set_mode $mode
      unset_clock_latency [all_clocks]
      unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
    }
    read_sdc -mode $mode $::env(SDC_DIR)/prach_analyzer.$mode.sdc
    if {$tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# Hold repair with the hold list's buffers alone; the buffers that it places keep their cell from then on.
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
  repair_timing -hold -hold_margin $margin {*}$args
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
