# Picture of a stage's layout, drawn from its DEF

source $::env(TECH_DIR)/technology.tcl
read_lef $tech(lef_tech)
foreach lef [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, without the grid's straps
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
