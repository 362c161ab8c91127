#==============================================================================
# path_compare.tcl: one setup path pin by pin, with its clocks
#==============================================================================
# DB and SPEF name a routed layout (without SPEF the wires are estimated
# from the placement), or NETLIST a synthesized netlist, which is timed with
# ideal clocks and no wires. CORNER is slow or fast. FROM and TO are register
# names or patterns, or pin and port patterns where no register matches.
# GROUP_FROM and GROUP_TO widen the group whose endpoints are listed, and
# default to FROM and TO.
source flow/settings.tcl

set out [open $::env(OUT) w]

proc emit {text} {
    global out
    puts $text
    puts $out $text
}

proc fail {text} {
    global out
    emit "path_compare: FAIL $text"
    close $out
    exit 1
}

foreach name {CORNER FROM TO} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "no $name given"
    }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    fail "no corner $corner"
}
set group_from $::env(FROM)
set group_to   $::env(TO)
if {[info exists ::env(GROUP_FROM)]} {
    set group_from $::env(GROUP_FROM)
}
if {[info exists ::env(GROUP_TO)]} {
    set group_to $::env(GROUP_TO)
}

#==============================================================================
# Design and timing
#==============================================================================
set layout [info exists ::env(DB)]
if {$layout} {
    set spef {}
    if {[info exists ::env(SPEF)]} {
        set spef $::env(SPEF)
        if {![file readable $spef]} {
            fail "no file $spef"
        }
    }
    if {![file readable $::env(DB)]} {
        fail "no file $::env(DB)"
    }
    set source $::env(DB)
} elseif {[info exists ::env(NETLIST)]} {
    if {![file readable $::env(NETLIST)]} {
        fail "no file $::env(NETLIST)"
    }
    set source $::env(NETLIST)
} else {
    fail "neither DB nor NETLIST given"
}

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
if {$layout} {
    read_db $::env(DB)
    if {$spef eq ""} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
    } else {
        read_spef $spef
    }
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
} else {
    read_verilog $::env(NETLIST)
    link_design $design_name
    read_sdc $func_sdc
}

#------------------------------------------------------------------------------
# Objects and cells
#------------------------------------------------------------------------------
# A register keeps its RTL name with a suffix from synthesis (scale[2]$_DFFE_PP_),
# so a name is tried bare and with that suffix before pins and ports.
proc find_objects {pattern} {
    set cells [get_cells -quiet [list $pattern "${pattern}\$_*"]]
    if {[llength $cells]} {
        return $cells
    }
    set pins [get_pins -quiet $pattern]
    if {[llength $pins]} {
        return $pins
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports]} {
        return $ports
    }
    fail "nothing matches $pattern"
}

# Function, drive and threshold of a kit cell (AO21x1_ASAP7_75t_SL)
proc cell_parts {master} {
    if {[regexp {^([A-Za-z0-9]+?)(x\w+)?_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
        return [list $function [string trimleft $drive x] $vt]
    }
    return [list $master "" ""]
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    return [get_property [get_property $pin instance] ref_name]
}

proc location {name} {
    global layout block dbu
    if {!$layout} {
        return {}
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            return {}
        }
        set box [$term getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc owner {pin} {
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_property $pin instance]]
}

proc point_text {xy} {
    if {![llength $xy]} {
        return [format "%15s" -]
    }
    return [format "%7.2f %7.2f" {*}$xy]
}

set from_objects [find_objects $::env(FROM)]
set to_objects   [find_objects $::env(TO)]

#==============================================================================
# Worst path pin by pin
#==============================================================================
set path_end [find_timing_paths -from $from_objects -to $to_objects -path_delay max -sort_by_slack]
if {![llength $path_end]} {
    fail "no setup path from $::env(FROM) to $::env(TO)"
}
set path_end [lindex $path_end 0]
set start_pin [get_property $path_end startpoint]
set end_pin   [get_property $path_end endpoint]
set corner_name [expr {$corner eq "fast" ? "FF" : "SS"}]

if {!$layout} {
    set wires "ideal clocks, no wires"
} elseif {$spef eq ""} {
    set wires "propagated clocks, wires from the placement"
} else {
    set wires "propagated clocks, [file tail $spef]"
}
emit "Setup at $corner_name, [file tail $source], $wires"
emit "  from $::env(FROM) to $::env(TO)"
emit "  path [get_full_name $start_pin] -> [get_full_name $end_pin]"

#------------------------------------------------------------------------------
# Launch clock pin
#------------------------------------------------------------------------------
set launch_clock_pin {}
if {![get_property $start_pin is_port]} {
    set launch_clock_pin [get_pins -quiet -of_objects [get_property $start_pin instance] -filter "is_register_clock"]
}
set capture_clock_pin {}
if {![get_property $end_pin is_port]} {
    set capture_clock_pin [get_pins -quiet -of_objects [get_property $end_pin instance] -filter "is_register_clock"]
}
# Ideal clocks have no tree, and a clock pin of the synthesized netlist can
# carry arrivals of other tags, so the edge's own latency is taken there.
set launch_arrival [expr {[$path_end source_clk_latency] * 1e12}]
if {$layout && [llength $launch_clock_pin]} {
    set launch_arrival [get_property $launch_clock_pin arrival_max_rise]
}

#------------------------------------------------------------------------------
# Data path rows
#------------------------------------------------------------------------------
# An input pin's increment is its wire, an output pin's the cell arc, both
# with the SDC's derates. Load is the net's capacitance, split into wire and
# pins, at each output.
emit ""
emit [format "  %-48s %-26s %15s %7s %7s %7s %6s %6s %6s %3s" \
          pin master "x um    y um" "incr" arrival slew "load" wire fanout ""]
set previous   $launch_arrival
set cell_delay 0.0
set wire_delay 0.0
set clock_to_q 0.0
set cells      {}
set names      {}
set first      1
foreach point [get_property $path_end points] {
    set pin     [$point pin]
    set arrival [get_property $point arrival]
    set edge    [$point edge]
    set incr    [expr {$arrival - $previous}]
    set previous $arrival
    set direction [get_property $pin direction]
    set slew [get_property $pin [expr {$edge eq "^" ? "slew_max_rise" : "slew_max_fall"}]]
    set master [master_of $pin]
    set name   [owner $pin]
    set xy     [location $name]
    set load_text [format "%6s %6s %6s" "" "" ""]

    if {$direction eq "output" || ([get_property $pin is_port] && $direction eq "input")} {
        if {$first} {
            set clock_to_q $incr
        } else {
            set cell_delay [expr {$cell_delay + $incr}]
        }
        set net [get_nets -of_objects $pin]
        if {[llength $net]} {
            set load [expr {[$net capacitance [sta::cmd_corner] max] * 1e15}]
            set wire [expr {[$net wire_capacitance [sta::cmd_corner] max] * 1e15}]
            set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
            set load_text [format "%6.2f %6.2f %6d" $load $wire $fanout]
        }
    } else {
        set wire_delay [expr {$wire_delay + $incr}]
    }
    if {$name ni $names} {
        lappend names $name
        lappend cells [list $name $master $xy]
    }
    set first 0
    emit [format "  %-48s %-26s %s %7.1f %7.1f %7.1f %s %3s" \
              [get_full_name $pin] $master [point_text $xy] $incr $arrival $slew $load_text $edge]
}

#------------------------------------------------------------------------------
# Clock branches of both registers
#------------------------------------------------------------------------------
# Walked back from each clock pin to the clock port through buffers,
# inverters and clock gates (their CLK pin). An inverter turns the edge
# whose arrival is read.
proc clock_chain {clock_pin} {
    set chain {}
    set pin $clock_pin
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            fail "clock pin [get_full_name $pin] has no net"
        }
        set port [get_ports -quiet -of_objects $net -filter "direction==input"]
        if {[llength $port]} {
            return [linsert $chain 0 [list [get_full_name $port] port $port]]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            fail "clock net [get_full_name $net] has [llength $driver] drivers"
        }
        set inst [get_property $driver instance]
        set master [get_property $inst ref_name]
        set chain [linsert $chain 0 [list [get_full_name $inst] $master $driver]]
        set inputs [get_pins -of_objects $inst -filter "direction==input"]
        if {[llength $inputs] == 1} {
            set pin $inputs
        } else {
            set pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $pin] != 1} {
                fail "no clock input found at $master [get_full_name $inst]"
            }
        }
        if {[llength $chain] > 64} {
            fail "clock walk from [get_full_name $clock_pin] did not reach a port"
        }
    }
}

proc chain_arrivals {chain late} {
    set rising 1
    set rows {}
    foreach link $chain {
        lassign $link name master pin
        if {[regexp {^(INV|CKINV)} $master]} {
            set rising [expr {!$rising}]
        }
        set property [format "arrival_%s_%s" [expr {$late ? "max" : "min"}] [expr {$rising ? "rise" : "fall"}]]
        lappend rows [list $name $master [get_property $pin $property]]
    }
    return $rows
}

set required [get_property $path_end required]
set slack    [get_property $path_end slack]
set crpr     [expr {[$path_end check_crpr] * 1e12}]
set setup    [expr {[$path_end margin] * 1e12}]
set capture_arrival [expr {[$path_end target_clk_delay] * 1e12}]
set period   [expr {[$path_end target_clk_time] * 1e12}]
set uncertainty [expr {$period + $capture_arrival + $crpr - $setup - $required}]
set skew     [expr {$launch_arrival - $capture_arrival - $crpr}]
set data_arrival [get_property $path_end arrival]

emit ""
if {$layout && [llength $launch_clock_pin] && [llength $capture_clock_pin]} {
    set launch_chain  [chain_arrivals [clock_chain $launch_clock_pin] 1]
    set capture_chain [chain_arrivals [clock_chain $capture_clock_pin] 0]
    set shared 0
    while {$shared < [llength $launch_chain] && $shared < [llength $capture_chain]
           && [lindex $launch_chain $shared 0] eq [lindex $capture_chain $shared 0]} {
        incr shared
    }
    emit "Clock from the port to each register, late at launch and early at capture (ps)"
    emit [format "  %-8s %-44s %-22s %8s %8s" part cell master late early]
    for {set index 0} {$index < $shared} {incr index} {
        lassign [lindex $launch_chain $index] name master late
        set early [lindex $capture_chain $index 2]
        emit [format "  %-8s %-44s %-22s %8.1f %8.1f" shared $name $master $late $early]
    }
    foreach link [lrange $launch_chain $shared end] {
        lassign $link name master late
        emit [format "  %-8s %-44s %-22s %8.1f %8s" launch $name $master $late ""]
    }
    emit [format "  %-8s %-44s %-22s %8.1f %8s" launch [get_full_name $launch_clock_pin] \
              [master_of $launch_clock_pin] $launch_arrival ""]
    foreach link [lrange $capture_chain $shared end] {
        lassign $link name master early
        emit [format "  %-8s %-44s %-22s %8s %8.1f" capture $name $master "" $early]
    }
    emit [format "  %-8s %-44s %-22s %8s %8.1f" capture [get_full_name $capture_clock_pin] \
              [master_of $capture_clock_pin] "" [get_property $capture_clock_pin arrival_min_rise]]
    set branch_point [lindex $launch_chain [expr {$shared - 1}] 0]
    emit "  branches part after $branch_point, [expr {[llength $launch_chain] - $shared}] cells to the launch and\
[expr {[llength $capture_chain] - $shared}] to the capture register"
    emit ""
}

#------------------------------------------------------------------------------
# Summary of the path
#------------------------------------------------------------------------------
set logic_cells {}
set vt_mix {}
foreach cell [lrange $cells 1 end-1] {
    lassign $cell name master
    lappend logic_cells $cell
    dict incr vt_mix [lindex [cell_parts $master] 2]
}
set functions {}
foreach cell $logic_cells {
    lappend functions [lindex [cell_parts [lindex $cell 1]] 0]
}

emit "Summary (ps, um)"
emit [format "  %-34s %10.1f" slack $slack]
emit [format "  %-34s %10.1f" "launch clock arrival" $launch_arrival]
emit [format "  %-34s %10.1f" "capture clock arrival" $capture_arrival]
emit [format "  %-34s %10.1f" "reconvergence credit" $crpr]
emit [format "  %-34s %10.1f" "skew against the path" $skew]
emit [format "  %-34s %10.1f" "clock to output" $clock_to_q]
emit [format "  %-34s %10.1f" "cell delay after it" $cell_delay]
emit [format "  %-34s %10.1f" "wire delay" $wire_delay]
emit [format "  %-34s %10.1f" "data arrival" $data_arrival]
emit [format "  %-34s %10.1f" "setup time" $setup]
emit [format "  %-34s %10.1f" "uncertainty" $uncertainty]
emit [format "  %-34s %10.1f" "required" $required]
set vt_text {}
foreach vt {R L SL} {
    lappend vt_text "$vt [expr {[dict exists $vt_mix $vt] ? [dict get $vt_mix $vt] : 0}]"
}
emit [format "  %-34s %10d  (%s)" "cells between the registers" [llength $logic_cells] [join $vt_text {, }]]
emit "  launch register [lindex $cells 0 1], capture register [lindex $cells end 1]"
emit "  functions [join $functions { }]"

if {$layout} {
    set xs {}
    set ys {}
    foreach cell $cells {
        set xy [lindex $cell 2]
        if {[llength $xy]} {
            lappend xs [lindex $xy 0]
            lappend ys [lindex $xy 1]
        }
    }
    set x_low  [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low  [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set length 0.0
    for {set index 1} {$index < [llength $xs]} {incr index} {
        set length [expr {$length + abs([lindex $xs $index] - [lindex $xs $index-1]) \
                                  + abs([lindex $ys $index] - [lindex $ys $index-1])}]
    }
    emit [format "  %-34s %s to %s um, %.1f by %.1f um" "cell box" \
              [format "(%.1f, %.1f)" $x_low $y_low] [format "(%.1f, %.1f)" $x_high $y_high] \
              [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    emit [format "  %-34s %10.1f" "cell to cell, Manhattan" $length]
}
set vt_fields {}
foreach vt {R L SL} {
    lappend vt_fields "$vt=[expr {[dict exists $vt_mix $vt] ? [dict get $vt_mix $vt] : 0}]"
}
emit [format "path_compare: path slack=%.1f launch=%.1f capture=%.1f crpr=%.1f skew=%.1f clock_to_q=%.1f cells=%.1f wires=%.1f count=%d %s" \
          $slack $launch_arrival $capture_arrival $crpr $skew $clock_to_q $cell_delay $wire_delay \
          [llength $logic_cells] [join $vt_fields " "]]

#==============================================================================
# Group of endpoints
#==============================================================================
set group_ends [find_timing_paths -from [find_objects $group_from] -to [find_objects $group_to] \
                    -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $group_ends]} {
    fail "no setup path from $group_from to $group_to"
}
emit ""
emit "Group $group_from -> $group_to, [llength $group_ends] endpoints, worst first (ps)"
emit [format "  %8s  %s" slack "startpoint -> endpoint"]
foreach end [lrange $group_ends 0 9] {
    emit [format "  %8.1f  %s -> %s" [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
emit [format "path_compare: group worst=%.1f endpoints=%d" [get_property [lindex $group_ends 0] slack] [llength $group_ends]]

#==============================================================================
# Input cone of the endpoint
#==============================================================================
# Every cell in the fan-in of the endpoint back to the registers, counted
# by function, so that cones of two netlists can be set side by side.
set cone {}
set cone_vt {}
set cone_count 0
foreach cell [get_fanin -to $end_pin -only_cells] {
    set name [get_full_name $cell]
    if {$name eq ""} continue
    lassign [cell_parts [get_property $cell ref_name]] function drive vt
    dict incr cone $function
    dict incr cone_vt $vt
    incr cone_count
}
emit ""
emit "Input cone of [get_full_name $end_pin], $cone_count cells by function"
set row {}
foreach function [lsort [dict keys $cone]] {
    lappend row [format "%s %d" $function [dict get $cone $function]]
    if {[llength $row] == 8} {
        emit "  [join $row {, }]"
        set row {}
    }
}
if {[llength $row]} {
    emit "  [join $row {, }]"
}
set vt_text {}
foreach vt {R L SL} {
    lappend vt_text "$vt [expr {[dict exists $cone_vt $vt] ? [dict get $cone_vt $vt] : 0}]"
}
emit "  thresholds [join $vt_text {, }]"

#==============================================================================
# Placement of the unit and fences
#==============================================================================
if {$layout} {
    set unit [lindex [split [owner $start_pin] .] 0]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match "${unit}.*" [$inst getName]]} continue
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set die [$block getDieArea]
    emit ""
    emit [format "Placement on a die of %.1f by %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    if {[llength $xs]} {
        set count [llength $xs]
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set low  [expr {int(0.1 * $count)}]
        set high [expr {int(0.9 * $count)}]
        emit [format "  %s registers %d, mean (%.1f, %.1f), middle 80%% x %.1f to %.1f, y %.1f to %.1f" \
                  $unit $count [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] \
                  [lindex $xs $low] [lindex $xs $high] [lindex $ys $low] [lindex $ys $high]]
    }
    foreach region [$block getRegions] {
        set members [llength [$region getRegionInsts]]
        foreach group [$region getGroups] {
            incr members [llength [$group getInsts]]
        }
        foreach box [$region getBoundaries] {
            set distance {}
            foreach cell $cells {
                set xy [lindex $cell 2]
                if {![llength $xy]} continue
                lassign $xy x y
                set dx [expr {max(0.0, max([$box xMin] / double($dbu) - $x, $x - [$box xMax] / double($dbu)))}]
                set dy [expr {max(0.0, max([$box yMin] / double($dbu) - $y, $y - [$box yMax] / double($dbu)))}]
                lappend distance [expr {hypot($dx, $dy)}]
            }
            emit [format "  fence %s (%.2f, %.2f) to (%.2f, %.2f) um, %d cells, nearest path cell %.1f um away" \
                      [$region getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
                      $members [tcl::mathfunc::min {*}$distance]]
        }
    }
    if {![llength [$block getRegions]]} {
        emit "  no fences"
    }
}

emit "path_compare: PASS"
close $out
