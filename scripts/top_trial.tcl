#==============================================================================
# top_trial.tcl: route a trial top level to every block pin
#==============================================================================
# LEF is the block's abstract, TECH_LEF the technology with OVERLAP enabled
# and WRAPPER the one-instance top.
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
set instance [lindex $instances 0]
place_inst -name [$instance getName] -location [list $margin $margin] -status FIXED
place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer

#------------------------------------------------------------------------------
# Supply grid
#------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 30.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 30.0 -offset 5.0
# Default V8 cuts break the cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name block -macro -instances [$instance getName] -voltage_domains CORE
add_pdn_connect -grid block -layers {M7 M8}
pdngen

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
# Signals stay below the top's grid
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out.route_drc
drt::check_drc -output_file $out.drc
set faults [check_wiring]

# Block supply straps with a via from the top's M8
set straps 0
set joined 0
foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "M7"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            if {[[$geometry getTechLayer] getName] ne "M7"} continue
            incr straps
            set transform [$instance getTransform]
            set strap [odb::Rect]
            $strap init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
            $transform apply $strap
            foreach via $vias {
                lassign $via x0 y0 x1 y1
                if {$x0 < [$strap xMax] && [$strap xMin] < $x1 && $y0 < [$strap yMax] && [$strap yMin] < $y1} {
                    incr joined
                    break
                }
            }
        }
    }
}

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

# Every net wired, every supply strap joined, a clean top
set verdict [expr {$signal > 0 && $wired == $signal && $straps > 0 && $joined == $straps
                   && $violations == 0 && $faults == 0 ? "PASS" : "FAIL"}]
set channel [open $out w]
puts $channel "top_trial: $verdict $wired of $signal signal nets wired to the block's pins,\
    $joined of $straps supply straps joined, $violations router violations, $faults wiring faults"
close $channel

#------------------------------------------------------------------------------
# Top wires for flat timing
#------------------------------------------------------------------------------
# TOP_WIRES, where set, is the stem of the routed top's DEF, database and
# SPEF. Extraction drops the router's patches, so the layout is written first,
# and the layer resistances are set as in the block's own extraction.
if {[info exists ::env(TOP_WIRES)]} {
    write_def $::env(TOP_WIRES).def
    write_db $::env(TOP_WIRES).odb
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(TOP_WIRES).spef
}
