# Clock trees of clk_core and pclk, SRAM clocks on the register tree, and repair in both modes and corners

source [file join [file dirname [info script]] common.tcl]

read_corner_libraries
read_db $results/5_stitch.odb
define_scenes
read_mode_constraints 0
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own. Their clock pins are taken off for the build,
# and each is then driven by a buffer of its own from the ungated register tree, a few levels above the
# leaf nearest to it. The SRAMs are then clocked ahead of their flops: their inputs need 50 ps of hold and
# have over 600 ps of setup slack, while reads take 218 ps, so hold there needs few buffers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $tech(clock_buffers) \
  -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew)

# leaf nets of a clock's ungated tree, each with the nets above it from the root down
proc ungated_leaves {net} {
  set leaves {}
  set nets [list [list $net {}]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net above
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [list [[[$iterm getInst] findITerm Y] getNet] [concat $above [list $net]]]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0 && [info exists driver]} {
      lappend leaves [list $net $driver $above]
    }
    unset -nocomplain driver
  }
  return $leaves
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]
set sram_buffer [lindex $tech(clock_buffers) 0]
set index 0
foreach sram $srams {
  lassign $sram pin clock
  set leaves [ungated_leaves [$block findNet $clock]]
  if {[llength $leaves] == 0} {
    error "cts: no ungated leaf of $clock for [[$pin getInst] getName]"
  }
  lassign [iterm_center $pin] x y
  set best {}
  foreach leaf $leaves {
    lassign [iterm_center [lindex $leaf 1]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  # the root's own net, from the port, is never taken
  set above [lrange [lindex $best 0 2] 1 end]
  set tap [lindex $above [expr {max(0, [llength $above] - $flow(sram_clock_levels))}]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s through %s, leaf driver %.1f um away" [[$pin getInst] getName] [$tap getName] \
    [$buffer getName] [expr {[lindex $best 1] / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Port budgets count from the built tree's mean arrival from here on.
estimate_parasitics -placement
read_mode_constraints 1

set reports $results/reports
file mkdir $reports
report_cts -out_file $reports/6_cts_tree.txt
report_stage 6_cts_built

# setup and hold at both corners and modes
repair_design
# After the tree only failing paths change, so that slack counted at an earlier stage is not given
# away for area.
repair_timing -setup -few_cells -setup_margin $flow(setup_margin_cts)
repair_hold $flow(hold_margin) -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
