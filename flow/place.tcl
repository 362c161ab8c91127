#==============================================================================
# place.tcl: checks and timing-driven global placement
#==============================================================================
source flow/settings.tcl

#------------------------------------------------------------------------------
# Constraints that match nothing
#------------------------------------------------------------------------------
# Every query of the constraints must find something; an empty one only warns
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_stage 4_scan_swap
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename checked_$query $query
}
if {[llength $empty_queries]} {
    error "place: constraints that match nothing: [join $empty_queries {; }]"
}

#------------------------------------------------------------------------------
# Unconstrained endpoints
#------------------------------------------------------------------------------
set setup_report $result_dir/5_gplace_check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
if {[file size $setup_report] > 0} {
    set channel [open $setup_report]
    set findings [string trim [read $channel]]
    close $channel
    error "place: check_setup: $findings"
}

#------------------------------------------------------------------------------
# Macros: placed, in the core, out of the notch, R0 or MY, no overlap
#------------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# The notch is the placement blockage in the die's north-east corner
set notch {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$notch eq ""} {
    error "place: no notch blockage in the north-east corner"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

set macro_faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_faults "$name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name leaves the core"
    }
    if {[overlap $rect $notch]} {
        lappend macro_faults "$name lies in the notch"
    }
    dict for {other other_rect} $macro_boxes {
        if {[overlap $rect $other_rect]} {
            lappend macro_faults "$name overlaps $other"
        }
    }
    dict set macro_boxes $name $rect
}
if {[llength $macro_faults]} {
    error "place: macros: [join $macro_faults {; }]"
}

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "place: [llength $open_supplies] supply pins on no net, such as [lrange $open_supplies 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

#------------------------------------------------------------------------------
# Sample slice beside its pins
#------------------------------------------------------------------------------
# The slice's flops are fenced into a strip of rows along the notch edge,
# between the lowest and the highest sample pin, so that every sample input
# has one short wire to its register.
set pin_low  {}
set pin_high {}
foreach bterm [$block getBTerms] {
    if {![string match s_axis_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {$pin_low eq "" || [$box yMin] < $pin_low} {
        set pin_low [$box yMin]
    }
    if {$pin_high eq "" || [$box yMax] > $pin_high} {
        set pin_high [$box yMax]
    }
}
if {$pin_low eq ""} {
    error "place: no sample pins"
}

# Rows that reach the notch edge within two sites and lie beside the pins
set notch_x   [lindex $notch 0]
set site_dbu  [[[lindex [$block getRows] 0] getSite] getWidth]
set strip_low  {}
set strip_high {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $notch_x - 2 * $site_dbu} continue
    if {[$box yMax] <= $pin_low || [$box yMin] >= $pin_high} continue
    if {$strip_low eq "" || [$box yMin] < $strip_low} {
        set strip_low [$box yMin]
    }
    if {$strip_high eq "" || [$box yMax] > $strip_high} {
        set strip_high [$box yMax]
    }
    set strip_east [$box xMax]
}
if {$strip_low eq ""} {
    error "place: no rows beside the sample pins"
}
set strip_west [expr {$strip_east - round($slice_strip_width * [$block getDbUnitsPerMicron])}]

set region [odb::dbRegion_create $block sample_slice]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_west $strip_low $strip_east $strip_high
set group [odb::dbGroup_create $region sample_slice]
foreach inst [$block getInsts] {
    if {[string match u_sample_slice.* [$inst getName]]} {
        $group addInst $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "place: %d slice flops fenced in %.3f to %.3f um by %.3f to %.3f um" \
          [llength [$group getInsts]] [expr {double($strip_west) / $dbu}] [expr {double($strip_east) / $dbu}] \
          [expr {double($strip_low) / $dbu}] [expr {double($strip_high) / $dbu}]]
if {[llength [$group getInsts]] == 0} {
    error "place: no slice flops to fence"
}

#------------------------------------------------------------------------------
# Global placement
#------------------------------------------------------------------------------
# scan_en gets its own tree once the chains are stitched
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# The tool layer may set how placement and its repairs price slack against
# area and power; the setting stays with the design up to the clock tree
if {[info exists ::env(PNR_PLACE_OPTIONS)]} {
    source $::env(PNR_PLACE_OPTIONS)
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

write_stage 5_gplace
