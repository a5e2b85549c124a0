# Picture of a stage's layout, drawn from its DEF, or of its placement density with HEAT_MAP set

source $::env(TECH_DIR)/technology.tcl
read_lef $tech(lef_tech)
foreach lef [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, without the grid's straps
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

# density in bins of 4 um, over the cells without their nets
if {[info exists ::env(HEAT_MAP)]} {
  gui::set_heatmap Placement ShowLegend 1
  gui::set_heatmap Placement GridX 4
  gui::set_heatmap Placement GridY 4
  gui::set_heatmap Placement rebuild
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Placement Density" true]
}
save_image -width $width {*}$options $::env(IMAGE)
