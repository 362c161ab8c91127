#==============================================================================
# fill.tcl: fill and supplies after an ECO
#==============================================================================
# No cell moved, so the base's fill stands; the stage checks that no gap
# opened and joins the supplies again.
source flow/settings.tcl
set eco_dir $result_dir

read_views
read_db $eco_dir/2_route.odb
set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $fill_cells
global_connect
check_placement -verbose
set added [expr {[llength [$block getInsts]] - $before}]
if {$added} {
    error "fill: $added fill cells added; a gap opened in the base layers"
}
puts "fill: no gap to fill"
write_db $eco_dir/3_fill.odb
