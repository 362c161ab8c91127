#==============================================================================
# top_trial.tcl: route a trial top level to every block pin
#==============================================================================
# The block's abstract (LEF) is placed in a die 30 um larger on every side,
# with one top pin for each of its ports, and every net is routed. The trial
# passes with every signal net wired, no router violation and no wiring
# fault. Supplies are left to the top's grid and are not routed.
source flow/settings.tcl

set out $::env(OUT)
set margin 30.0

set_thread_count $late_thread_count
read_lef $::env(TECH_LEF)
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(LEF)
read_verilog $::env(WRAPPER)
link_design ${design_name}_top

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    error "top_trial: no master $design_name in $::env(LEF)"
}
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu + 2 * $margin}]
set height [expr {double([$master getHeight]) / $dbu + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set instances [[ord::get_db_block] getInsts]
if {[llength $instances] != 1} {
    error "top_trial: [llength $instances] instances in the top"
}
place_inst -name [[lindex $instances 0] getName] -location [list $margin $margin] -status FIXED
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
global_route
detailed_route -output_drc $out.drc
set faults [check_wiring]

set signal 0
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    incr signal
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
set violations 0
set report [open $out.drc]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $report

set verdict [expr {$signal > 0 && $wired == $signal && $violations == 0 && $faults == 0 ? "PASS" : "FAIL"}]
set channel [open $out w]
puts $channel "top_trial: $verdict $wired of $signal signal nets wired to the block's pins, $violations router violations, $faults wiring faults"
close $channel
