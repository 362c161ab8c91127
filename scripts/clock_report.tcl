#==============================================================================
# clock_report.tcl: clock latency and skew by unit
#==============================================================================
# DB names the layout, CORNER the corner (slow or fast), SPEF the parasitics
# if any; without them the wires are estimated from the placement. Every
# register counts, not only those on port paths.
source flow/settings.tcl

set corner $::env(CORNER)
set_thread_count $late_thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $::env(DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Latency of each clock pin, midway between early and late
#------------------------------------------------------------------------------
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc summary {label values} {
    set count [llength $values]
    set low   [tcl::mathfunc::min {*}$values]
    set high  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
    puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $low $mean $high [expr {$high - $low}]]
    return [list $low $mean $high]
}

puts "clock_report: $::env(DB), corner $corner, latency in ps"
foreach clock {clk pclk} {
    set by_unit {}
    set all {}
    set rams {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock"] {
        set cell [get_property $pin instance]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        set time [latency $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            lappend rams $time
            continue
        }
        set name [get_property $cell full_name]
        set unit [lindex [split $name .] 0]
        if {[string match u_mac_array* $name]} {
            set unit [expr {[string match *u_lane* $name] ? "u_mac_array lanes" : "u_mac_array tree"}]
        }
        dict lappend by_unit $unit $time
        lappend all $time
    }

    puts "\n$clock"
    puts [format "%-22s %6s %8s %8s %8s %8s" unit pins least mean most spread]
    foreach unit [lsort [dict keys $by_unit]] {
        summary $unit [dict get $by_unit $unit]
    }
    if {[llength $rams]} {
        summary "SRAM clock pins" $rams
    }
    lassign [summary "all registers" $all] low mean high
    puts [format "clock_report: %s %s latency %.1f ps, skew %.1f ps" $clock $corner $mean [expr {$high - $low}]]
}
