# Scan chains stitched by location on the placed layout, port buffers, and legal places again

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/4_place.odb
read_constraints func
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set block [ord::get_db_block]

# scan flops by clock
set flops [dict create clk_core {} pclk {}]
foreach inst [$block getInsts] {
  # spare flops stay off the chains (specification, Spare cells)
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "stitch: [$inst getName] is clocked from '$port', neither clk_core nor pclk"
  }
  dict lappend flops $port $inst
}
puts "stitch: [llength [dict get $flops clk_core]] clk_core flops, [llength [dict get $flops pclk]] pclk flops"

# Order along x bands of equal count, and in each band along strips from north to south, west to east and
# back in turn.
proc serpentine {insts bands strip} {
  set placed {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set chains {}
  set count [llength $placed]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $placed [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
    set rows {}
    foreach member $members {
      dict lappend rows [expr {[lindex $member 2] / $strip}] $member
    }
    set order {}
    set turn 0
    foreach row [lsort -integer -decreasing [dict keys $rows]] {
      set sorted [lsort -integer -index 1 [dict get $rows $row]]
      if {$turn % 2} {
        set sorted [lreverse $sorted]
      }
      foreach member $sorted {
        lappend order [lindex $member 0]
      }
      incr turn
    }
    lappend chains $order
  }
  return $chains
}

set dbu [$block getDbUnitsPerMicron]
set strip [expr {int(round($flow(scan_strip_rows) * $tech(row_height) * $dbu))}]
set core_chains [expr {$flow(scan_chains) - 1}]
set chains [concat [serpentine [dict get $flops clk_core] $core_chains $strip] \
                   [serpentine [dict get $flops pclk] 1 $strip]]

# SI from scan_in or the previous flop's QN, and the last QN into the buffer of scan_out. The kit's scan
# flops have no Q, so a chain inverts at every flop; the listing gives the order for the shift test.
set clocks {}
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  lappend clocks [expr {$chain < $core_chains ? "clk_core" : "pclk"}]
}
set listing [open $results/scan_chains.txt w]
puts $listing "# chain position instance clock"
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain $position [string map {\\ {}} [$inst getName]] [lindex $clocks $chain]"
    incr position
  }
  set port_buffer [[driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] getInst]
  set input [$port_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "stitch: chain $chain, $position flops on [lindex $clocks $chain]"
  incr chain
}
close $listing

# A buffer at every port that switches. Scan enable is under case analysis here, so it gets its own.
buffer_ports -inputs -outputs
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_port

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set reports $results/reports
file mkdir $reports
report_design_area > $reports/5_stitch_area.txt
report_worst_slack -max > $reports/5_stitch_timing.txt
report_tns >> $reports/5_stitch_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_stitch_drv.txt

save_stage 5_stitch
