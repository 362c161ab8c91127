#==============================================================================
# route.tcl: global and detailed routing, antennas and fill
#==============================================================================
source flow/settings.tcl
read_clocked_stage 8_cts

#------------------------------------------------------------------------------
# Pins on their tracks
#------------------------------------------------------------------------------
# The sample pins are spread evenly along the notch edge, between the tracks
# of their layer, where the router can only reach them off the grid: each
# moves to its nearest track.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set tracks [[$block findTrackGrid $layer] getGridY]
            if {[$layer getDirection] ne "HORIZONTAL" || [llength $tracks] < 2} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set first [lindex $tracks 0]
            set step  [expr {[lindex $tracks 1] - $first}]
            set track [expr {$first + round(double($y - $first) / $step) * $step}]
            if {$track == $y} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            place_pin -pin_name [$bterm getName] -layer [$layer getName] \
                -location [list [expr {double($x) / $dbu}] [expr {double($track) / $dbu}]]
        }
    }
}

#------------------------------------------------------------------------------
# Global routing
#------------------------------------------------------------------------------
# M1 carries the cell pins and rails and M8 and M9 belong to the chip
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $result_dir/9_route_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

#------------------------------------------------------------------------------
# Repair on the global routes
#------------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: global routes, setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_db $result_dir/9_groute.odb

# Detailed routing is worth its hour only on a layout that nearly meets
if {$setup_slack < $route_least_setup || $hold_slack < $route_least_hold} {
    error "route: setup $setup_slack ps or hold $hold_slack ps too far off to route in detail"
}

#------------------------------------------------------------------------------
# Antennas
#------------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so this finds nothing today
check_antennas

#------------------------------------------------------------------------------
# Detailed routing
#------------------------------------------------------------------------------
detailed_route -output_drc $result_dir/9_route_drc.rpt -droute_end_iter $route_iterations
check_antennas

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the layout is saved first
write_stage 9_route

#------------------------------------------------------------------------------
# Timing on extracted wires
#------------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/9_route.spef
read_spef -corner slow $result_dir/9_route.spef
read_spef -corner fast $result_dir/9_route.spef
report_stage_paths 9_route
