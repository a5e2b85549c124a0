# Floorplan: outline from the synthesized area, SRAM rows, pins and taps

source [file join [file dirname [info script]] common.tcl]

read_lef $tech(lef_tech)
foreach lef [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design prach_analyzer
read_constraints func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]

# Die of the set aspect around a core of the set utilization. The row count is a multiple of 8 so that
# the north SRAM row, flush with the core's top, keeps its M4 pins on the 48 nm tracks.
set core_target [expr {($cell_area + $macro_area) / $flow(utilization)}]
set a $flow(aspect)
set m $flow(core_margin)
set b [expr {2.0 * $m * ($a + 1)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
set rows [expr {8 * int(round(($die_height - 2.0 * $m) / $tech(row_height) / 8.0))}]
set core_height [expr {$rows * $tech(row_height)}]
set core_width [expr {$a * ($core_height + 2.0 * $m) - 2.0 * $m}]

# The SRAM rows need eleven slots, a channel to each pair and the west and east regions; a smaller netlist
# gets a wider core than its area asks for.
set least_width [expr {11 * 16.72 + 7 * $flow(channel_min)}]
if {$core_width < $least_width} {
  set rows [expr {8 * int(ceil((($least_width + 2.0 * $m) / $a - 2.0 * $m) / $tech(row_height) / 8.0))}]
  set core_height [expr {$rows * $tech(row_height)}]
  set core_width [expr {$a * ($core_height + 2.0 * $m) - 2.0 * $m}]
  puts "floorplan: the SRAM rows set the core size"
}
set sites [expr {int(round($core_width / $tech(site_width)))}]
set core_width [expr {$sites * $tech(site_width)}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site $tech(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(TECH_DIR)/tracks.tcl
set_routing_layers -signal $tech(signal_layers) -clock $tech(clock_layers)

set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SRAM roles from their instance names
proc macro_role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
    if {$master eq "fakeram7_256x32"} {
      return [list $lane twiddle]
    }
    if {[regexp -nocase {profile} $name]} {
      return [list $lane profile]
    }
    if {[regexp {set[^0-9]*([0-9]+)} $name -> set] && [regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
      return [list $lane set$set.$bank]
    }
    error "floorplan: no role for lane macro $name"
  }
  # root store macro m is bank m / 2, macro m % 2
  if {[regexp -nocase {root} $name] && [regexp {macro[^0-9]*([0-9]+)} $name -> index]} {
    return [list root [expr {$index / 2}].[expr {$index % 2}]]
  }
  error "floorplan: no role for macro $name"
}

set found {}
foreach inst $macros {
  set role [macro_role $inst]
  if {[dict exists $found $role]} {
    error "floorplan: two macros for [join $role], [[dict get $found $role] getName] and [$inst getName]"
  }
  dict set found $role $inst
}

# Rows from west to east. Orientation alternates MY, R0, so that a pair of pin edges faces each channel and
# the pin-less edges between pairs abut. Lane 1 is mirrored so that its profile store and twiddle table pair
# with lane 0's.
set north {{root 0.0} {root 0.1} {0 set0.0} {0 set0.1} {0 profile} {1 profile} {1 set0.0} {1 set0.1}
           {2 set0.0} {2 set0.1} {2 profile}}
set south {{root 1.0} {root 1.1} {0 set1.0} {0 set1.1} {0 twiddle} {1 twiddle} {1 set1.0} {1 set1.1}
           {2 set1.0} {2 set1.1} {2 twiddle}}
if {[dict size $found] != [llength $north] + [llength $south]} {
  error "floorplan: [dict size $found] macros, the plan has [expr {[llength $north] + [llength $south]}]"
}

# Slot widths follow the wider macro; channels get their share of what the slots leave.
set slot_width 16.72
set slots [llength $north]
set pairs [expr {$slots / 2}]
set free [expr {$core_width - $slots * $slot_width}]
set channel [expr {max($flow(channel_min), min($flow(channel_share) * $free, $free - 2 * $flow(channel_min)) / $pairs)}]
set rest [expr {$free - $pairs * $channel}]
set east [expr {max($flow(channel_min), (1.0 - $flow(west_share)) * $rest)}]
set west [expr {$rest - $east}]
if {$east < $flow(channel_min)} {
  error [format "floorplan: %.2f um east of the last SRAM, under the channel minimum" $east]
}
puts [format "floorplan: channels %.2f um, west %.2f um, east %.2f um" $channel $west $east]

proc place_row {roles y found west channel slot_width} {
  set x $west
  set index 0
  foreach role $roles {
    set inst [dict get $found $role]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$index % 2 == 0} {
      set orient MY
      set left $x
    } else {
      set orient R0
      set left [expr {$x + $slot_width - $width}]
    }
    place_macro -macro_name [$inst getName] -location [list [format %.3f $left] [format %.3f $y]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $slot_width}]
    if {$index % 2 == 0} {
      set x [expr {$x + $channel}]
    }
    incr index
  }
}
place_row $north [expr {$core_uy - 42.0}] $found [expr {$core_lx + $west}] $channel $slot_width
place_row $south $core_ly $found [expr {$core_lx + $west}] $channel $slot_width

# Keep-outs: the rows are cut at the halos, and placement blockages over the halos keep global placement
# off them too, so that legalization moves nothing far.
foreach inst $macros {
  set box [$inst getBBox]
  set halo_x [expr {int(round($flow(macro_halo_x) * $dbu))}]
  set halo_y [expr {int(round($flow(macro_halo_y) * $dbu))}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}

# taps, with the macros' halos cut out of the rows
tapcell -distance $tech(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $flow(macro_halo_x) -halo_width_y $flow(macro_halo_y)

# Pins: the stream west and the records east, both within the central channel; the rest north, around
# the middle slice where the control registers and the APB half stand. Every release keeps the pins of
# release 1.0, which the pin placer set within those regions; flow/pins.tsv holds them, so that a new RTL,
# with which the placer would move them, leaves the chip's view of the block as it was.
set pin_file [file join [file dirname [info script]] pins.tsv]
set placed_pins 0
set file [open $pin_file]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: $pin_file names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_pins
}
close $file
if {$placed_pins != [llength [$block getBTerms]]} {
  error "floorplan: $pin_file places $placed_pins of [llength [$block getBTerms]] pins"
}

save_stage 1_floorplan
