#==============================================================================
# routed_image.tcl: small picture of the routed block
#==============================================================================
# DEF names the layout and IMAGE the PNG to write. Fillers, the grid and the
# pins are left out so that the macros, cells and signal wires show.
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)
save_image -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Misc/Instances/Pins false} $::env(IMAGE)
