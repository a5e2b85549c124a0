# Clock arrival and slew at every pin of the clock trees, one corner and mode a session

source $::env(TECH_DIR)/technology.tcl
set_thread_count 1
set corner $::env(CORNER)
set mode $::env(MODE)

foreach file [concat $tech(lib_[string tolower $corner]) $tech(lib_macros)] {
  read_liberty $file
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/prach_analyzer.$mode.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc slew {pin} {
  set values {}
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return NA
  }
  return [tcl::mathfunc::max {*}$values]
}

proc arrival {pin property} {
  set value [get_property $pin $property]
  return [expr {$value eq "" ? "NA" : $value}]
}

# Walk each tree from its port through buffers, inverters and clock gates. A line a pin:
# clock kind cell pin rise_arrival fall_arrival slew branch
# The branch is free, gated (below a clock gate) or sram (the SRAM clock chains).
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set nets [list [list [get_nets -of_objects [get_ports [get_property $clock sources]]] free]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net branch
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach pin [get_pins -of_objects $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        set kind driver
      } elseif {[string match ICG* $master]} {
        set kind gate
        lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] gated]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set kind buffer
        set below [expr {[string match sram_clock_* [get_name $cell]] ? "sram" : $branch}]
        lappend nets [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $below]
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory] == 1 || [string match fakeram* $master]} {
        set kind sram
      } elseif {[get_property [get_lib_cells -of_objects $cell] is_sequential] == 1} {
        set kind register
      } else {
        set kind other
      }
      set pin_branch $branch
      if {$kind eq "sram" || [string match sram_clock_* [get_name $cell]]} {
        set pin_branch sram
      }
      puts $out [join [list $name $kind $master [get_full_name $pin] [arrival $pin arrival_max_rise] \
        [arrival $pin arrival_max_fall] [slew $pin] $pin_branch] "\t"]
    }
  }
}
close $out

# The registers that write into each SRAM, back from its input pins through buffers and inverters:
# sram_clock_pin register_clock_pin
set out [open $::env(WRITERS) w]
foreach sram [get_cells -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_full_name [get_pins -of_objects $sram -filter "name == clk"]]
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
        continue
      }
      if {[get_property [get_lib_cells -of_objects $cell] is_sequential] == 1} {
        puts $out "$clock_pin\t[get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]"
      }
      break
    }
  }
}
close $out
puts "clock tree: $corner $mode written to $::env(OUT)"
