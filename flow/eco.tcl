#==============================================================================
# eco.tcl: last timing repairs on the routed layout
#==============================================================================
source flow/settings.tcl

read_corner_views
read_db $result_dir/9_route.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The sign-off's own parasitics where given, else a fresh extraction
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $rcx_rules
    set spef $result_dir/10_eco_before.spef
    write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# What is left to repair
#------------------------------------------------------------------------------
# The functional SDC holds scan_en at 0, and the timer then gives its tree no
# slew, while the sign-off judges that tree's slews in both modes: limits are
# counted and repaired with scan_en free
proc limit_violations {} {
    unset_case_analysis [get_ports scan_en]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set_case_analysis 0 [get_ports scan_en]
    return [regexp -all -line {VIOLATED} $text]
}

proc lane_slack {} {
    global acc_pattern
    set path [find_timing_paths -path_delay max -to [get_cells $acc_pattern]]
    return [get_property $path slack]
}

set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set lane_least  [lane_slack]
set limits      [limit_violations]
puts [format "eco: before, setup %.1f ps, hold %.1f ps, accumulate loop %.1f ps, %d limit violations" \
          $setup_slack $hold_slack $lane_least $limits]

set needed [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || \
                  $lane_least < $eco_lane_margin || $limits > 0}]

#------------------------------------------------------------------------------
# Repair with the placed cells held
#------------------------------------------------------------------------------
if {$needed} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
    }

    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }

    if {$limits > 0} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    if {$setup_slack < $eco_setup_margin || $lane_least < $eco_lane_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    if {$lane_least < $eco_lane_margin} {
        set lanes [find_timing_paths -path_delay max -to [get_cells $acc_pattern] \
                       -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_lane_margin]
        puts "eco: [llength $lanes] accumulate-loop ends under $eco_lane_margin ps"
        repair_timing -setup -setup_margin $eco_lane_margin -skip_pin_swap
    }
    repair_timing -hold -hold_margin $eco_hold_margin

    # Only new and resized cells may move
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            $inst setPlacementStatus PLACED
            lappend touched $inst
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
            lappend touched $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            $inst setPlacementStatus [lindex [dict get $before $name] 2]
        }
    }
    puts "eco: [llength $touched] cells new or resized"

    # Nets whose pins changed or moved lose their wires
    set moved {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set moved [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set moved $name $net
        }
    }
    dict for {name net} $moved {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $moved] nets routed again"

    global_route -end_incremental
    detailed_route -output_drc $result_dir/10_eco_drc.rpt -droute_end_iter $route_iterations
    check_antennas
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
} else {
    puts "eco: nothing to repair"
}

#------------------------------------------------------------------------------
# Final layout
#------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog $result_dir/final.v

# The router's own check lists also the markers that routing leaves
# uncounted (at cells, fill and blockages), which a top's router would see
drt::check_drc -output_file $result_dir/final_drc.rpt
set channel [open $result_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: router check, $markers markers"
if {$markers > 0} {
    error "eco: the router's check lists $markers markers in $result_dir/final_drc.rpt"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $result_dir/final.spef
read_spef -corner slow $result_dir/final.spef
read_spef -corner fast $result_dir/final.spef
puts [format "eco: after, setup %.1f ps, hold %.1f ps, accumulate loop %.1f ps, %d limit violations" \
          [sta::worst_slack -max] [sta::worst_slack -min] [lane_slack] [limit_violations]]
report_stage_paths final
