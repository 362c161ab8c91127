#==============================================================================
# lane_slack.tcl: accumulate-loop setup slack of each lane
#==============================================================================
# DB names the routed layout and CORNER the corner (slow or fast), loaded
# alone. SPEF gives the parasitics, else they are extracted from DB.
# LANE_SLACK_LEAST (ps) replaces the bar of 25 ps.
source flow/settings.tcl

set corner $::env(CORNER)
set least  25.0
if {[info exists ::env(LANE_SLACK_LEAST)]} {
    set least $::env(LANE_SLACK_LEAST)
}
set lane_count 32
set acc_width  24

set_thread_count $late_thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $::env(DB)
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    set spef [file rootname $::env(DB)]_lanes.spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Accumulator registers by lane
#------------------------------------------------------------------------------
set registers {}
foreach cell [get_cells $acc_pattern] {
    if {[regexp {g_lane\[(\d+)\]\.u_lane\.acc\[\d+\]} [get_full_name $cell] -> lane]} {
        dict lappend registers $lane $cell
    }
}

#------------------------------------------------------------------------------
# Loop slack: every path into ACC, so the bias select counts with the adder
#------------------------------------------------------------------------------
set faults {}
puts [format "%-7s %8s %10s  %s" lane "acc regs" "slack ps" "worst start -> end"]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $registers $lane]} {
        puts [format "lane %2d %8d %10s" $lane 0 missing]
        lappend faults "lane $lane has no accumulator"
        continue
    }
    set cells [dict get $registers $lane]
    set path [find_timing_paths -path_delay max -to $cells]
    if {![llength $path]} {
        puts [format "lane %2d %8d %10s" $lane [llength $cells] missing]
        lappend faults "lane $lane has no accumulate path"
        continue
    }
    set slack [get_property $path slack]
    # A path from a port has no instance at its start: name the port
    set start_pin [get_property $path startpoint]
    if {[get_property $start_pin is_port]} {
        set start [get_full_name $start_pin]
    } else {
        set start [get_full_name [get_property $start_pin instance]]
    }
    set end   [get_full_name [get_property [get_property $path endpoint] instance]]
    puts [format "lane %2d %8d %10.1f  %s -> %s" $lane [llength $cells] $slack $start $end]
    if {[llength $cells] != $acc_width} {
        lappend faults "lane $lane has [llength $cells] accumulator bits"
    }
    if {$slack < $least} {
        lappend faults [format "lane %d has %.1f ps" $lane $slack]
    }
}
if {[dict size $registers] != $lane_count} {
    lappend faults "[dict size $registers] lanes found"
}

if {[llength $faults]} {
    puts "lane_slack: FAIL at $corner, under $least ps or missing: [join $faults {; }]"
    exit 1
}
puts "lane_slack: PASS at $corner, every lane at $least ps or more"
