# Picture of a stage's layout, drawn from its DEF

source $::env(TECH_DIR)/technology.tcl
read_lef $tech(lef_tech)
foreach lef [concat $tech(lef_cells) $tech(lef_macros)] {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, without the grid's straps
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
