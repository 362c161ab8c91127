#==============================================================================
# stage_slack.tcl: worst slack of every timing endpoint at one stage
#==============================================================================
source flow/settings.tcl

proc fail {text} {
    puts "stage_slack: FAIL $text"
    exit 1
}

foreach name {DB PARASITICS CORNER MODE OUT} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
set db_path    $::env(DB)
set parasitics $::env(PARASITICS)
set corner     $::env(CORNER)
set mode       $::env(MODE)
set out_path   $::env(OUT)

# The flow's repair stages time slow and fast in one session, the sign-off
# one corner per session
set session_corners one
if {[info exists ::env(SESSION_CORNERS)]} {
    set session_corners $::env(SESSION_CORNERS)
}

switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc constraints/nemours_bc_shift.sdc }
    default { fail "no mode $mode" }
}
switch $corner {
    slow    { set side max }
    fast    { set side min }
    default { fail "no corner $corner" }
}
if {$session_corners ni {one both}} {
    fail "SESSION_CORNERS is $session_corners, not one or both"
}
if {$parasitics ni {placement global_route} && ![file readable $parasitics]} {
    fail "no parasitics file $parasitics"
}
foreach path [list $db_path $sdc] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

set started [clock milliseconds]
proc lap {step} {
    puts [format "stage_slack: %-12s %7.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

#------------------------------------------------------------------------------
# Views and layout
#------------------------------------------------------------------------------
set_thread_count $thread_count
if {$session_corners eq "both"} {
    define_corners slow fast
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$session_corners eq "both"} {
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
        read_liberty $lib
    }
}
read_db $db_path
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
lap loaded

#------------------------------------------------------------------------------
# Parasitics, then constraints
#------------------------------------------------------------------------------
# The SDC comes after the parasitics, as in the flow, because its port
# budgets count from the tree's mean arrival on these wires
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes_in_db]} {
            fail "$db_path holds no global routes or guides"
        }
        estimate_parasitics -global_routing
    }
    default {
        if {$session_corners eq "both"} {
            read_spef -corner slow $parasitics
            read_spef -corner fast $parasitics
        } else {
            read_spef $parasitics
        }
    }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
lap constrained

#------------------------------------------------------------------------------
# Endpoint classes
#------------------------------------------------------------------------------
proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

proc owner {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_property $pin instance]]
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fakeram7_* [get_property [get_property $pin instance] ref_name]]
}

proc is_scan_port {pin} {
    return [expr {[get_property $pin is_port] && [regexp {^scan_(in|out|en|mode)} [get_full_name $pin]]}]
}

proc is_synchronizer {name} {
    return [regexp {(^|\.)u_\w+_sync\.|^u_(core|apb)_reset\.} $name]
}

# The classes of path_report.tcl in the same order, folded into four:
# crossings, the accumulate loop, the requantizer and the rest of the
# registers count as register
proc endpoint_class {path} {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock   [clock_name [get_property $path endpoint_clock]]

    if {[is_scan_port $start] || [is_scan_port $end] || [get_property $end name] in {SI SE}} {
        return scan
    }
    if {($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock) || [is_synchronizer [owner $end]]} {
        return register
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {[is_macro_pin $end] || [is_macro_pin $start]} {
        return SRAM
    }
    return register
}

#------------------------------------------------------------------------------
# Worst path of every endpoint
#------------------------------------------------------------------------------
set scene_options {}
if {$session_corners eq "both"} {
    set scene_options [list -scenes $corner]
}
set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$scene_options]
lap searched

# An endpoint can head a path in more than one group; its worst path counts
set rows {}
set delay_ends {}
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    if {[$path is_path_delay]} {
        dict set delay_ends $end 1
    }
    set slack [get_property $path slack]
    if {[dict exists $rows $end] && [lindex [dict get $rows $end] 0] <= $slack} continue
    dict set rows $end [list $slack [get_property $path arrival] [get_property $path required] \
                            [endpoint_class $path] [get_full_name [get_property $path startpoint]]]
}

#------------------------------------------------------------------------------
# Count against the timer's own endpoint list
#------------------------------------------------------------------------------
# The timer also lists the pins where it breaks a loop (the carry of each
# full adder), which end no path: a pin counts where it is a port or has a
# check of this side
set check_roles [expr {$side eq "max" ? {setup recovery} : {hold removal}}]
proc is_checked {pin} {
    global check_roles
    if {[get_property $pin is_port]} {
        return 1
    }
    set found 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] in $check_roles} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}

# Every such pin with a finite slack must have come back from the search
set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set constrained {}
set missing {}
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20 || ![is_checked $pin]} continue
    dict set constrained [get_full_name $pin] 1
    if {![dict exists $rows [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
lap counted
if {[llength $missing]} {
    fail "[llength $missing] constrained endpoints without a path, first [lindex $missing 0]"
}
# A set_max_delay can also end where case analysis stops a path, at a pin
# with no check (the reset bypass in func mode)
set extra [lmap end [dict keys $rows] {
    if {[dict exists $constrained $end] || [dict exists $delay_ends $end]} continue
    set end
}]
if {[llength $extra]} {
    fail "[llength $extra] endpoints from the search without a check, first [lrange $extra 0 4]"
}
if {[dict size $rows] < 1000} {
    fail "only [dict size $rows] endpoints"
}

#------------------------------------------------------------------------------
# Rows
#------------------------------------------------------------------------------
set check [expr {$side eq "max" ? "setup" : "hold"}]
set worst ""
set channel [open $out_path w]
puts $channel [join {endpoint class slack_ps arrival_ps required_ps startpoint} \t]
dict for {end row} $rows {
    lassign $row slack arrival required class start
    puts $channel [join [list $end $class [format %.3f $slack] [format %.3f $arrival] [format %.3f $required] $start] \t]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
close $channel
set session_text [expr {$session_corners eq "both" ? "slow and fast in one session" : "one corner per session"}]
puts [format "stage_slack: %s %s %s at %s, %s, %d endpoints, worst %.1f ps" \
          [file tail $db_path] $mode $check $corner $session_text [dict size $rows] $worst]
lap written
exit 0
