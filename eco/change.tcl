# Metal-only change on the release's final layout: spare gates connected as the change's plan lists them, and
# the nets whose pins changed routed again on M2 to M4 around every other wire held in place

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech(lef_tech)
foreach file [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $file
}
read_def $::env(START_DEF)
set block [ord::get_db_block]

# connections of the plan
set reroute {}
set file [open $::env(PLAN)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "change: the net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields -> inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "change: no instance $inst_name or net $net_name"
      }
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    reroute {
      lappend reroute [lindex $fields 1]
    }
    default {
      error "change: unknown plan line: $line"
    }
  }
}
close $file
puts "change: [llength $reroute] nets to route"

# Window of the change: the pins of the nets to route, with room for their detours
set margin [expr {$eco(window) * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
foreach name $reroute {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "change: window [lmap value $window {expr {$value / double([$block getDbUnitsPerMicron])}}] um"

# The router moves wires that are in its way, so every other net is made special: its shapes in the window
# stay as fixed special wires, and nets outside the window drop out of this session.
proc hold_net {net window} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  lassign $window x1 y1 x2 y2
  set box [$wire getBBox]
  if {$box eq "NULL" || [$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
    odb::dbWire_destroy $wire
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set via_box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$via_box xMin]}] \
        [expr {[$shape yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  return 1
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getName] in $reroute} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  incr held [hold_net $net $window]
}
puts "change: $held nets held in the window"

# route on M2 to M4 only, so that V4 and the layers above keep their masks
set reports $results/reports
file mkdir $reports
set_routing_layers -signal $eco(layers)
global_route -verbose
detailed_route -output_drc $reports/change_drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $eco(layers) -] 0] \
  -top_routing_layer [lindex [split $eco(layers) -] 1]

write_def $::env(ROUTE_DEF)
