# Clock trees of clk_core and pclk, SRAM clocks on the register tree, and repair in both modes and corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_corner_libraries
read_db $results/5_stitch.odb
define_scenes
read_mode_constraints 0
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set block [ord::get_db_block]

# The tree builder would give the SRAMs a tree of their own. Their clock pins are taken off for the build,
# and each then gets a short chain of buffers from the ungated register tree, from the net above its nearest
# leaf whose arrival lets the SRAM clock come the planned lead ahead of the registers. Their inputs need
# 50 ps of hold and have over 600 ps of setup slack, so hold there needs few buffers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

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
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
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

set spare_flops [disconnect_spare_clocks]

clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $tech(clock_buffers) \
  -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew)

# spare flops on the leaves nearest to them, kept from repair from here on
connect_spare_clocks $spare_flops
keep_spare_flops

# Port budgets count from the built tree's mean arrival from here on.
estimate_parasitics -placement
read_mode_constraints 1

# A chain of clock buffers from the tap's driver to the SRAM pin: pads buffers beside the driver for delay,
# then one buffer for each span of the wire
proc build_sram_clock {index pin tap pads} {
  global block flow
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_center [net_driver $tap]] from_x from_y
  lassign [iterm_center $pin] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $flow(sram_clock_span))))}]
  set chain_master [[ord::get_db] findMaster $flow(sram_clock_buffer)]
  set pad_master [[ord::get_db] findMaster $flow(sram_clock_pad_buffer)]
  set net $tap
  set insts {}
  for {set step 0} {$step < $pads + $count} {incr step} {
    set master [expr {$step < $pads ? $pad_master : $chain_master}]
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_${index}_$step]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_${index}_$step]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set along [expr {max(0, $step - $pads)}]
    $buffer setLocation [expr {$from_x + ($to_x - $from_x) * $along / $count}] \
      [expr {$from_y + ($to_y - $from_y) * $along / $count}]
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
  }
  $pin connect $net
  return $insts
}

proc remove_sram_clock {pin insts} {
  $pin disconnect
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Candidate taps of each SRAM: the nets above its nearest leaf and the leaf itself, the port's net left out
set dbu [$block getDbUnitsPerMicron]
set lead_arrival [expr {[mean_clock_arrival clk_core func_ss] - $flow(sram_clock_lead)}]
set chains {}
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
  set candidates {}
  foreach net [concat [lrange [lindex $best 0 2] 1 end] [list [lindex $best 0 0]]] {
    lappend candidates [list $net [slow_arrival [net_driver $net]]]
  }
  puts "cts: taps of [[$pin getInst] getName] at SS: [lmap candidate $candidates {
    format {%s %.1f} [[lindex $candidate 0] getName] [lindex $candidate 1]}]"
  # first the latest tap that is not late with a guess of 30 ps a buffer, corrected below from the built chain
  set tap [lindex [lsort -real -index 1 $candidates] 0 0]
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign [iterm_center [net_driver [lindex $candidate 0]]] tap_x tap_y
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $flow(sram_clock_span))))}]
    if {[lindex $candidate 1] + 30 * $count <= $lead_arrival + $flow(sram_clock_tolerance)} {
      set tap [lindex $candidate 0]
    }
  }
  set insts [build_sram_clock $index $pin $tap 0]
  lappend chains [list $index $pin $candidates $tap 0 $insts]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# An SRAM clocked too early gets padding buffers, one too late the next earlier tap. The chains load the
# upper tree, so the registers' mean arrival is taken again in each round.
for {set round 0} {$round < 6} {incr round} {
  set lead_arrival [expr {[mean_clock_arrival clk_core func_ss] - $flow(sram_clock_lead)}]
  set changed 0
  set updated {}
  foreach chain $chains {
    lassign $chain index pin candidates tap pads insts
    set miss [expr {[slow_arrival $pin] - $lead_arrival}]
    if {$miss < -$flow(sram_clock_tolerance)} {
      incr pads [expr {max(1, int(round(-$miss / $flow(sram_clock_pad_delay))))}]
    } elseif {$miss > $flow(sram_clock_tolerance)} {
      set sorted [lsort -real -index 1 $candidates]
      set position [lsearch -exact -index 0 $sorted $tap]
      if {$pads > 0} {
        set pads [expr {max(0, $pads - int(round($miss / $flow(sram_clock_pad_delay))))}]
      } elseif {$position > 0} {
        set tap [lindex $sorted [expr {$position - 1}] 0]
      }
    } else {
      lappend updated $chain
      continue
    }
    remove_sram_clock $pin $insts
    set insts [build_sram_clock $index $pin $tap $pads]
    lappend updated [list $index $pin $candidates $tap $pads $insts]
    incr changed
  }
  set chains $updated
  puts "cts: SRAM clock round $round, $changed chains changed"
  if {$changed == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set lead_arrival [expr {[mean_clock_arrival clk_core func_ss] - $flow(sram_clock_lead)}]
foreach chain $chains {
  lassign $chain index pin candidates tap pads insts
  puts [format "cts: %s on %s through %d buffers, %.1f ps ahead of the registers' mean at SS" \
    [[$pin getInst] getName] [$tap getName] [llength $insts] \
    [expr {$lead_arrival + $flow(sram_clock_lead) - [slow_arrival $pin]}]]
}

# Scan chains ordered again by clock leaf, with the shift mode's fast-corner arrivals
source [file join [file dirname [info script]] scan_order.tcl]
reorder_scan_chains $results/scan_chains.txt $results/6_cts_scan_chains.txt shift_ff \
  $flow(scan_leaf_tolerance) $flow(scan_long_link) $flow(scan_exit_slack)
estimate_parasitics -placement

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
