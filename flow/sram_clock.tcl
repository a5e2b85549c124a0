# SRAM clock chains: shared by the clock-tree and global-route stages

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "sram clock: [$net getName] has no driver"
}

# clock arrival at a pin in a scene, midway between early and late (ps)
proc clock_arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "sram clock: no rising clock arrival at $name"
  }
  expr {($early + $late) / 2}
}

proc slow_arrival {iterm} {
  clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" func_ss
}

# The pin that an SRAM's chain drives: the clock pin of the SRAM's clock gate, found back from the SRAM's
# own clock pin through the gate's buffer and pads
proc sram_clock_pin {sram} {
  set net [[$sram findITerm clk] getNet]
  while {$net ne "NULL"} {
    set inst [[net_driver $net] getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match sram_clock_* [$inst getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "sram clock: [$sram getName] has no clock gate"
}

# SRAMs that share a chain: two whose outlines abut, closer than the halo along one side and overlapping over
# half their extent along it, both on one clock net. Each pair is one group, nearest clock pins first, and
# every other SRAM is a group of its own. Returns the groups as lists of instances.
proc sram_groups {srams} {
  global flow
  set block [ord::get_db_block]
  set gap [expr {round($flow(macro_halo_x) * [$block getDbUnitsPerMicron])}]
  set pairs {}
  foreach first $srams {
    foreach second [lrange $srams [expr {[lsearch -exact $srams $first] + 1}] end] {
      if {[[sram_clock_pin $first] getNet] ne [[sram_clock_pin $second] getNet]} {
        continue
      }
      set one [$first getBBox]
      set other [$second getBBox]
      set apart_x [expr {max([$other xMin] - [$one xMax], [$one xMin] - [$other xMax])}]
      set apart_y [expr {max([$other yMin] - [$one yMax], [$one yMin] - [$other yMax])}]
      set along_y [expr {min([$one yMax], [$other yMax]) - max([$one yMin], [$other yMin])}]
      set along_x [expr {min([$one xMax], [$other xMax]) - max([$one xMin], [$other xMin])}]
      set side_by_side [expr {$apart_x >= 0 && $apart_x <= $gap
        && 2 * $along_y > min([$one getDY], [$other getDY])}]
      set stacked [expr {$apart_y >= 0 && $apart_y <= $gap
        && 2 * $along_x > min([$one getDX], [$other getDX])}]
      if {$side_by_side || $stacked} {
        lassign [iterm_center [sram_clock_pin $first]] x1 y1
        lassign [iterm_center [sram_clock_pin $second]] x2 y2
        lappend pairs [list [expr {abs($x1 - $x2) + abs($y1 - $y2)}] $first $second]
      }
    }
  }
  set groups {}
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance first second
    if {$first in $taken || $second in $taken} {
      continue
    }
    lappend groups [list $first $second]
    lappend taken $first $second
  }
  foreach sram $srams {
    if {$sram ni $taken} {
      lappend groups [list $sram]
    }
  }
  return $groups
}

# clock pins of the registers that launch into an SRAM's data, address and enable pins
proc write_registers {sram} {
  set name [$sram getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set registers {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    set name [get_full_name $pin]
    if {[string match */CLK $name] && ![string match ICG* [get_property [$pin instance] ref_name]]} {
      lappend registers $name
    }
  }
  return $registers
}

# Leads of a group's SRAM clocks (ps): the least and greatest over the registers' mean at SS, and the least
# over the earliest of each SRAM's own write registers at FF, where the writes' hold is judged. registers
# holds the write registers by SRAM name.
proc sram_leads {srams mean registers} {
  set slow {}
  set fast {}
  foreach sram $srams {
    set pin "[$sram getName]/clk"
    lappend slow [expr {$mean - [clock_arrival $pin func_ss]}]
    if {[llength [dict get $registers [$sram getName]]] == 0} {
      continue
    }
    set launch [tcl::mathfunc::min {*}[lmap register [dict get $registers [$sram getName]] {
      clock_arrival $register func_ff
    }]]
    lappend fast [expr {$launch - [clock_arrival $pin func_ff]}]
  }
  list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min 1e9 {*}$fast]
}

# Padding buffers in an SRAM's chain, from its clock pin back to the tree through its clock gate, taken out
# up to count; returns how many were
proc remove_sram_clock_pads {pin count} {
  global flow
  set removed 0
  set net [$pin getNet]
  while {$removed < $count} {
    set driver [net_driver $net]
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![string match sram_clock_* [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    if {[[$inst getMaster] getName] eq $flow(sram_clock_pad_buffer)} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set net $input
  }
  return $removed
}

# SRAMs whose gates share a chain, one group each
proc sram_clock_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [[[sram_clock_pin $inst] getNet] getName] $inst
    }
  }
  dict values $groups
}

# A group whose clock leads the registers' mean by more than high at SS gets one padding buffer ahead of the
# buffer that drives its gates in each round, and one that leads by less than low at SS, or its write
# registers by less than fast_low at FF, loses one where its chain has any. A pad moves a lead by about 15 ps
# at SS, less than the band is wide, and is added only where both bounds below stay met with its delay, so
# that the next round does not take it out again. Returns the leads (ps) by SRAM: least and greatest at SS and
# least at FF of its group.
proc pad_sram_clocks {low high fast_low rounds} {
  global flow
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $flow(sram_clock_pad_buffer)]
  set groups [sram_clock_groups]
  set registers {}
  foreach group $groups {
    foreach sram $group {
      dict set registers [$sram getName] [write_registers $sram]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_clock_arrival clk_core func_ss]
    set padded 0
    global_route -start_incremental
    foreach group $groups {
      set names [join [lmap sram $group {$sram getName}] " and "]
      lassign [sram_leads $group $mean $registers] least greatest fast
      set pins [lmap sram $group {$sram findITerm clk}]
      if {$least < $low || $fast < $fast_low} {
        set removed [remove_sram_clock_pads [lindex $pins 0] 1]
        puts [format "sram clock: %s led by %.1f ps at SS and %.1f at FF, %d padding buffers taken out" \
          $names $least $fast $removed]
        incr padded $removed
        continue
      }
      if {$greatest <= $high || $least - $flow(sram_clock_pad_delay) < $low
          || $fast - $flow(sram_clock_pad_delay_fast) < $fast_low} {
        continue
      }
      set last [[net_driver [[sram_clock_pin [lindex $group 0]] getNet]] getInst]
      set name [string map {\\ {} . _ [ _ ] _} [[lindex $group 0] getName]]_[incr ::sram_clock_pads]
      set pad [odb::dbInst_create $block $master sram_clock_pad_$name]
      set input [$last findITerm A]
      [$pad findITerm A] connect [$input getNet]
      set out [odb::dbNet_create $block sram_clock_padded_$name]
      $out setSigType CLOCK
      [$pad findITerm Y] connect $out
      $input disconnect
      $input connect $out
      lassign [$last getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      puts [format "sram clock: %s led by %.1f ps at SS and %.1f at FF, 1 padding buffer" $names $greatest $fast]
      incr padded
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "sram clock: round $round, $padded groups padded"
    if {$padded == 0} {
      break
    }
  }
  set mean [mean_clock_arrival clk_core func_ss]
  set leads {}
  foreach group $groups {
    set group_leads [sram_leads $group $mean $registers]
    foreach sram $group {
      dict set leads [$sram getName] $group_leads
    }
  }
  return $leads
}
