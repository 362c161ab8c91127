#==============================================================================
# layout_image.tcl: picture of a layout DEF
#==============================================================================
# DEF names the layout and IMAGE the PNG to write; the grid is left out so
# that the cells show
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} $::env(IMAGE)
