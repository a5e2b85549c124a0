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

# clock arrival at a pin in the slow function scene, midway between early and late (ps)
proc slow_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  with_output_to_variable text [list report_arrival -scene func_ss -digits 3 [get_pins $name]]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "sram clock: no rising clock arrival at $name"
  }
  expr {($early + $late) / 2}
}

# Padding buffers in an SRAM's chain, from its clock pin back to the tree, taken out up to count; returns
# how many were
proc remove_sram_clock_pads {pin count} {
  global flow
  set removed 0
  set net [$pin getNet]
  while {$removed < $count} {
    set driver [net_driver $net]
    set inst [$driver getInst]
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

# An SRAM whose clock leads the registers' mean by more than high gets one padding buffer at its clock pin
# in each round, and one that leads by less than low loses one where its chain has any. A pad moves the lead
# by 15 to 35 ps on the global routes, so the band must be wider than that, or the leads swing between its
# ends. Returns the leads (ps) by SRAM.
proc pad_sram_clocks {low high rounds} {
  global flow
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $flow(sram_clock_pad_buffer)]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set mean [mean_clock_arrival clk_core func_ss]
    set padded 0
    global_route -start_incremental
    foreach sram $srams {
      set pin [$sram findITerm clk]
      set lead [expr {$mean - [slow_arrival $pin]}]
      if {$lead < $low} {
        set removed [remove_sram_clock_pads $pin 1]
        puts [format "sram clock: %s led by %.1f ps, %d padding buffers taken out" [$sram getName] $lead $removed]
        incr padded $removed
        continue
      }
      if {$lead <= $high} {
        continue
      }
      lassign [iterm_center $pin] x y
      set name [string map {\\ {} . _ [ _ ] _} [$sram getName]]_[incr ::sram_clock_pads]
      set pad [odb::dbInst_create $block $master sram_clock_pad_$name]
      set net [$pin getNet]
      $pin disconnect
      [$pad findITerm A] connect $net
      set out [odb::dbNet_create $block sram_clock_padded_$name]
      $out setSigType CLOCK
      [$pad findITerm Y] connect $out
      $pin connect $out
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      puts [format "sram clock: %s led by %.1f ps, 1 padding buffer" [$sram getName] $lead]
      incr padded
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "sram clock: round $round, $padded SRAMs padded"
    if {$padded == 0} {
      break
    }
  }
  set mean [mean_clock_arrival clk_core func_ss]
  set leads {}
  foreach sram $srams {
    dict set leads [$sram getName] [expr {$mean - [slow_arrival [$sram findITerm clk]]}]
  }
  return $leads
}
