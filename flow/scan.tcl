# Scan flops in place of the plain ones, but for the synchronizers; stitching follows placement

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $results/2_power.odb

set db [ord::get_db]
set block [ord::get_db_block]

# instances of the synchronizer modules, which synthesis keeps as modules of the netlist
set synchronizers {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(?:sync_2ff|reset_sync)\S*\s+\\?(\S+)\s*\(} $line -> name]} {
    lappend synchronizers [string map {\\ {}} $name]
  }
}
close $netlist
if {[llength $synchronizers] == 0} {
  error "scan: no synchronizer instances in $::env(NETLIST)"
}

proc in_synchronizer {name synchronizers} {
  set name [string map {\\ {}} $name]
  foreach prefix $synchronizers {
    if {[string first "$prefix/" $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no net scan_en"
}

# SE goes to scan_en. SI is tied to the flop's own QN until stitching, which loads each QN with one SI as the
# chains will, and adds no cells.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $tech(scan_twins) $master]} {
    continue
  }
  set name [$inst getName]
  if {[in_synchronizer $name $synchronizers]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $tech(scan_twins) $master]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped, $kept synchronizer flops kept plain"

# every flop left plain must be a synchronizer
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
    if {![in_synchronizer [$inst getName] $synchronizers]} {
      error "scan: [$inst getName] ([$master getName]) is no scan flop and no synchronizer"
    }
  }
}

save_stage 3_scan
