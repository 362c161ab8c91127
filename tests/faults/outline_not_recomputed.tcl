# deliberate test bug: the outline is 10% wider and taller than the cell area
# asks for, as if it had not been recomputed after synthesis.
#==============================================================================
# outline_not_recomputed.tcl: planted fault for utilization.tcl
#==============================================================================
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set scale 1.1
set die_x [expr {int([$die xMax] * $scale)}]
set die_y [expr {int([$die yMax] * $scale)}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {$die_x - [$core xMin]}] [expr {$die_y - [$core yMin]}]]

# The notch moves with the corner
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbBlockage_create $block [expr {int([$box xMin] * $scale)}] [expr {int([$box yMin] * $scale)}] $die_x $die_y
        odb::dbBlockage_destroy $blockage
    }
}
write_def $::env(FAULT_DEF)
