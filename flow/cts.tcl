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
# and each group of SRAMs (an abutted pair, or one alone) then gets a short chain of buffers from the ungated
# register tree, from the net above its nearest leaf whose arrival lets the SRAM clock come the planned lead
# ahead of the registers. The chain's last buffer drives the clock gates of the whole group. Their inputs need
# 50 ps of hold and have over 600 ps of setup slack, so hold there needs few buffers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# Each SRAM's clock gate is taken off the tree too, sized up and placed beside the SRAM's clock pin, which
# it drives straight. The chain then ends on the gates' clock pins, so the enable, a register beside the
# SRAM, travels only a few microns and the chain below the gate stops with it. ICGx1 and a buffer after it
# took 59 ps at SS and left the far SRAMs 25 to 35 ps ahead of their registers. The gate's SLVT twin would
# be 6 ps quicker but leaks 1.9 uW more over the 22 gates.
set gate_master [[ord::get_db] findMaster $tech(sram_gate)]
foreach sram $srams {
  set pin [$sram findITerm clk]
  set gate [[net_driver [$pin getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$sram getName] has no clock gate"
  }
  if {![$gate swapMaster $gate_master]} {
    error "cts: [$gate getName] cannot take $tech(sram_gate)"
  }
  lassign [iterm_center $pin] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

set groups [sram_groups $srams]
set group_clocks {}
foreach group $groups {
  lappend group_clocks [[[sram_clock_pin [lindex $group 0]] getNet] getName]
  foreach sram $group {
    [sram_clock_pin $sram] disconnect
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

# The technology's root buffer also builds the tree's levels above the leaves. Left to the builder, those
# were BUFx8 driving 40 fF of long wire (67 ps a stage at sign-off); the core reset's path to rec_valid
# loses every picosecond of the tree's latency.
clock_tree_synthesis -root_buf $tech(clock_root_buffer) -buf_list $tech(clock_buffers) \
  -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew) \
  -sink_clustering_size $flow(clock_cluster_size) -sink_clustering_max_diameter $flow(clock_cluster_diameter) \
  -tree_buf $tech(clock_root_buffer)

# The spare flops are sinks of the tree like any register, on the clock of their nearest register since
# placement; they are kept from repair from here on.
keep_spare_flops

# Port budgets count from the built tree's mean arrival from here on.
estimate_parasitics -placement
read_mode_constraints 1

# A chain of clock buffers from the tap's driver to the group's clock gates: one buffer beside the tap's
# driver, one at the end of each span of the wire, the last amid a pair's gates, and the pads for delay ahead
# of that last one. A single SRAM's gate stands at its pin and takes the last buffer's place: with both, the
# far SRAMs of lane 2 led their write registers by only 24 to 34 ps at FF. A gate's clock pin loads 6 fF, so
# the long wires end on buffer or gate inputs, and a pad drives the buffer or gate beside it, which keeps its
# delay near the 15 ps that the loop below counts on. The first buffer keeps the chain's wire off the tree's
# net: on release 1.5's layout two chains hung 25 and 36 um of wire on a first-level net of the free tree,
# whose far end then saw 99.6 ps of slew at SS.
proc group_center {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    lassign [iterm_center $pin] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc build_sram_clock {index pins tap pads} {
  global block flow
  set dbu [$block getDbUnitsPerMicron]
  lassign [iterm_center [net_driver $tap]] from_x from_y
  lassign [group_center $pins] to_x to_y
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $flow(sram_clock_span))))}]
  set chain_master [[ord::get_db] findMaster $flow(sram_clock_buffer)]
  set pad_master [[ord::get_db] findMaster $flow(sram_clock_pad_buffer)]
  set stages [list [list $chain_master 0]]
  for {set step 1} {$step < $count} {incr step} {
    lappend stages [list $chain_master $step]
  }
  for {set step 0} {$step < $pads} {incr step} {
    lappend stages [list $pad_master $count]
  }
  if {[llength $pins] > 1} {
    lappend stages [list $chain_master $count]
  }
  set net $tap
  set insts {}
  foreach stage $stages {
    lassign $stage master along
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_${index}_[llength $insts]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block sram_clock_${index}_[llength $insts]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$from_x + ($to_x - $from_x) * $along / $count}] \
      [expr {$from_y + ($to_y - $from_y) * $along / $count}]
    $buffer setPlacementStatus PLACED
    lappend insts $buffer
  }
  foreach pin $pins {
    $pin connect $net
  }
  return $insts
}

proc remove_sram_clock {pins insts} {
  foreach pin $pins {
    $pin disconnect
  }
  foreach inst $insts {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# A group's chain from the first of its candidate taps, the nets above the leaf nearest to its pins and the
# leaf itself (the port's net left out), that is not late with a guess of 30 ps a buffer; the tap is
# corrected below from the built chain
proc new_sram_chain {index group clock lead_arrival} {
  global block flow
  set dbu [$block getDbUnitsPerMicron]
  set pins [lmap sram $group {sram_clock_pin $sram}]
  set names [join [lmap sram $group {$sram getName}] " and "]
  set leaves [ungated_leaves [$block findNet $clock]]
  if {[llength $leaves] == 0} {
    error "cts: no ungated leaf of $clock for $names"
  }
  lassign [group_center $pins] x y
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
  puts "cts: taps of $names at SS: [lmap candidate $candidates {
    format {%s %.1f} [[lindex $candidate 0] getName] [lindex $candidate 1]}]"
  set tap [lindex [lsort -real -index 1 $candidates] 0 0]
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign [iterm_center [net_driver [lindex $candidate 0]]] tap_x tap_y
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $flow(sram_clock_span))))}]
    if {[lindex $candidate 1] + 30 * ($count + 1) <= $lead_arrival + $flow(sram_clock_tolerance)} {
      set tap [lindex $candidate 0]
    }
  }
  list $index $group $clock $candidates $tap 0 [build_sram_clock $index $pins $tap 0]
}

set lead_arrival [expr {[mean_clock_arrival clk_core func_ss] - $flow(sram_clock_lead)}]
set chains {}
set registers {}
set index 0
foreach group $groups clock $group_clocks {
  lappend chains [new_sram_chain $index $group $clock $lead_arrival]
  incr index
}
set next_index $index
global_connect
detailed_placement
estimate_parasitics -placement
foreach group $groups {
  foreach sram $group {
    dict set registers [$sram getName] [write_registers $sram]
  }
}

# A group clocked too early at SS gets padding buffers, one too late at SS or too late for its writes' hold at
# FF fewer pads or the next earlier tap. Pads are added only while the FF lead keeps its bound. A pair still
# late on its earliest tap without pads, since its last buffer drives two gates, is split into two chains of
# one SRAM each, and a single SRAM there is left as it is. The chains load the upper tree, so the registers'
# mean arrival is taken again in each round. A pad can move a lead by more than the band is wide (26 ps ahead
# of a pair's gates), so a chain that would go back to a tap and pads that it had before stays as it is.
set tried {}
for {set round 0} {$round < 8} {incr round} {
  set mean [mean_clock_arrival clk_core func_ss]
  set lead_arrival [expr {$mean - $flow(sram_clock_lead)}]
  set changed 0
  set updated {}
  foreach chain $chains {
    lassign $chain index group clock candidates tap pads insts
    if {![dict exists $tried $index] || "[$tap getName] $pads" ni [dict get $tried $index]} {
      dict lappend tried $index "[$tap getName] $pads"
    }
    lassign [sram_leads $group $mean $registers] least greatest fast
    set late [expr {$flow(sram_clock_lead) - $least}]
    set short [expr {$flow(sram_clock_fast_low) - $fast}]
    set sorted [lsort -real -index 1 $candidates]
    set position [lsearch -exact -index 0 $sorted $tap]
    set pins [lmap sram $group {sram_clock_pin $sram}]
    if {$late > $flow(sram_clock_tolerance) || $short > 0} {
      if {$pads > 0} {
        set fewer [expr {max(1, round($late / $flow(sram_clock_pad_delay)),
          int(ceil($short / $flow(sram_clock_pad_delay_fast))))}]
        set pads [expr {max(0, $pads - $fewer)}]
      } elseif {$position > 0} {
        set tap [lindex $sorted [expr {$position - 1}] 0]
      } elseif {[llength $group] > 1} {
        puts [format "cts: %s split, %.1f ps ahead at SS and %.1f at FF on the earliest tap" \
          [join [lmap sram $group {$sram getName}] " and "] $least $fast]
        remove_sram_clock $pins $insts
        foreach sram $group {
          lappend updated [new_sram_chain $next_index [list $sram] $clock $lead_arrival]
          incr next_index
        }
        incr changed
        continue
      } else {
        lappend updated $chain
        continue
      }
    } elseif {-$late > $flow(sram_clock_tolerance)} {
      set more [expr {min(round(-$late / $flow(sram_clock_pad_delay)),
        int(floor(-$short / $flow(sram_clock_pad_delay_fast))))}]
      if {$more <= 0} {
        lappend updated $chain
        continue
      }
      incr pads $more
    } else {
      lappend updated $chain
      continue
    }
    if {"[$tap getName] $pads" in [dict get $tried $index]} {
      puts [format "cts: round %d, %s stays %.1f ps ahead at SS and %.1f at FF, since it had %s with %d pads before" \
        $round [join [lmap sram $group {$sram getName}] " and "] $least $fast [$tap getName] $pads]
      lappend updated $chain
      continue
    }
    puts [format "cts: round %d, %s %.1f ps ahead at SS and %.1f at FF, now on %s with %d pads" $round \
      [join [lmap sram $group {$sram getName}] " and "] $least $fast [$tap getName] $pads]
    remove_sram_clock $pins $insts
    set insts [build_sram_clock $index $pins $tap $pads]
    lappend updated [list $index $group $clock $candidates $tap $pads $insts]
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
set mean [mean_clock_arrival clk_core func_ss]
foreach chain $chains {
  lassign $chain index group clock candidates tap pads insts
  lassign [sram_leads $group $mean $registers] least greatest fast
  puts [format "cts: %s on %s through %d buffers, %.1f to %.1f ps ahead of the registers' mean at SS, %.1f ps\
    ahead of the earliest write register at FF" [join [lmap sram $group {$sram getName}] " and "] \
    [$tap getName] [llength $insts] $least $greatest $fast]
}

# Scan chains ordered again by clock leaf, with the shift mode's fast-corner arrivals
source [file join [file dirname [info script]] scan_order.tcl]
reorder_scan_chains $results/scan_chains.txt $results/6_cts_scan_chains.txt shift_ff \
  $flow(scan_leaf_tolerance) $flow(scan_long_link) $flow(scan_exit_slack) $flow(scan_branch_margin)
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_cts -out_file $reports/6_cts_tree.txt
report_stage 6_cts_built

# setup and hold at both corners and modes
repair_design
# After the tree only failing paths change, so that slack counted at an earlier stage is not given
# away for area.
# The tree's estimate reads the core reset's paths to the port gates far under the margin (about 100 ps
# more than the global routes), and the repair stops on them; setup is repaired in earnest on the global
# routes.
repair_timing -setup -few_cells -setup_margin $flow(setup_margin_cts)
# Hold to the stage's margin: the stream inputs' padding (their minimum delay is 0 against the mean arrival)
# comes in here, so that this stage times their setup paths with it.
repair_hold $flow(hold_margin_cts) -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 6_cts

save_stage 6_cts
