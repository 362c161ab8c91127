#==============================================================================
# scan_hops.tcl: scan hops by clock leaf, skew and hold
#==============================================================================
# DB names the layout and CORNER the corner (slow or fast), loaded alone.
# Without SPEF the wires are estimated from the placement. The summary goes
# to OUT and one line a hop to OUT.tsv.
source flow/settings.tcl

set corner $::env(CORNER)
if {$corner ni {slow fast}} {
    puts "scan_hops: FAIL corner '$corner' is neither slow nor fast"
    exit 1
}
set out_path $::env(OUT)

set_thread_count 4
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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Netlist walk
#------------------------------------------------------------------------------
proc single_input {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return [expr {$inputs == 1 && ![[$inst getMaster] isBlock]}]
}

# SI pins and scan_out ports that NET reaches through buffers and inverters,
# each as {kind object cells-passed}
proc scan_loads {net {passed {}}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $passed]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $passed]
        } elseif {[single_input $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] [concat $passed [list $inst]]]
                }
            }
        }
    }
    return $found
}

# Cell or port that drives the CLK net, as {name master}
proc clock_leaf {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port]
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
            return [list [$driver getName] [[$driver getMaster] getName]]
        }
    }
    return {}
}

#------------------------------------------------------------------------------
# Timer values
#------------------------------------------------------------------------------
set problems {}

proc timer_value {object property what} {
    global problems
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend problems "no $what"
        return ""
    }
    return $value
}

# Late and early rising clock arrival at a flop's CLK pin, with its leaf and
# clock. An unclocked CLK pin still gets a data arrival from the port, so it
# counts as missing.
proc flop_clock {inst} {
    global problems
    set name [$inst getName]
    set pin [get_pins "$name/CLK"]
    set leaf [clock_leaf $inst]
    if {![llength $leaf]} {
        lappend problems "$name has no clock leaf"
        set leaf {- -}
    }
    set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
    if {![llength $clocks]} {
        lappend problems "no clock arrival at $name/CLK"
        return [list [get_full_name [get_cells $name]] {*}$leaf "" "" -]
    }
    set late  [timer_value $pin arrival_max_rise "late arrival at $name/CLK"]
    set early [timer_value $pin arrival_min_rise "early arrival at $name/CLK"]
    return [list [get_full_name [get_cells $name]] {*}$leaf $late $early [join $clocks ,]]
}

proc difference {a b} {
    if {$a eq "" || $b eq ""} {
        return ""
    }
    return [expr {$a - $b}]
}

proc hold_buffers {cells} {
    set count 0
    foreach cell $cells {
        if {[string match hold* [$cell getName]]} {
            incr count
        }
    }
    return $count
}

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# A hop ends at a flop's SI, so there is exactly one hop a flop. The hop from
# scan_in is classed apart, and the one into scan_out is listed but not counted.
set hops {}
set visited {}
set chain_clocks {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan_in"
        continue
    }
    set launch [list "scan_in\[$chain\]" - - "" ""]
    set launch_inst ""
    set net [$port getNet]
    set index 0
    set ended ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ended "[llength $loads] scan loads after $index flip-flops"
            break
        }
        lassign [lindex $loads 0] kind load cells
        set buffers [llength $cells]
        set holds   [hold_buffers $cells]
        set names   [lmap cell $cells {$cell getName}]

        if {$kind eq "port"} {
            set slack [timer_value [get_ports $load] slack_min "hold slack at $load"]
            lassign $launch name leaf master late early
            dict set hops $chain,$index [list $chain $index scan_out $name $leaf $master $late $early \
                $load - - "" "" "" "" $buffers $holds $slack $names]
            set ended $load
            break
        }

        set name [$load getName]
        if {[dict exists $visited $name]} {
            set ended "a loop back to $name"
            break
        }
        dict set visited $name $chain
        set capture [flop_clock $load]
        if {![dict exists $chain_clocks $chain]} {
            dict set chain_clocks $chain [lindex $capture 5]
        }
        set slack [timer_value [get_pins "$name/SI"] slack_min "hold slack at $name/SI"]
        if {$launch_inst eq ""} {
            set class scan_in
        } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
            set class same
        } else {
            set class other
        }
        lassign $launch launch_name launch_leaf launch_master launch_late launch_early
        lassign $capture capture_name capture_leaf capture_master capture_late capture_early
        if {$class eq "scan_in"} {
            set skew ""
            set hold_skew ""
        } else {
            set skew      [difference $capture_late $launch_late]
            set hold_skew [difference $capture_late $launch_early]
        }
        dict set hops $chain,$index [list $chain $index $class \
            $launch_name $launch_leaf $launch_master $launch_late $launch_early \
            $capture_name $capture_leaf $capture_master $capture_late $capture_early \
            $skew $hold_skew $buffers $holds $slack $names]

        set launch $capture
        set launch_inst $load
        set qn [$load findITerm QN]
        if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
            set ended "an open QN at $name"
            break
        }
        set net [$qn getNet]
        incr index
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $ended"
    }
}

#------------------------------------------------------------------------------
# Hop table
#------------------------------------------------------------------------------
proc cell_text {value} {
    if {$value eq ""} {
        return -
    }
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        return [format %.2f $value]
    }
    return $value
}

set channel [open $out_path.tsv w]
puts $channel [join {chain hop class launch launch_leaf launch_leaf_master launch_late_ps launch_early_ps
    capture capture_leaf capture_leaf_master capture_late_ps capture_early_ps skew_ps hold_skew_ps
    buffers hold_buffers hold_slack_ps cells} \t]
foreach key [dict keys $hops] {
    set row [dict get $hops $key]
    set names [lindex $row end]
    set fields [lmap value [lrange $row 0 end-1] {cell_text $value}]
    lappend fields [expr {[llength $names] ? [join $names ,] : "-"}]
    puts $channel [join $fields \t]
}
close $channel

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------
# Nearest rank on the sorted values
proc rank {sorted share} {
    set count [llength $sorted]
    set position [expr {max(0, int(ceil($share * $count)) - 1)}]
    return [lindex $sorted $position]
}

proc median {sorted} {
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc figure {value} {
    if {$value eq ""} {
        return -
    }
    set text [format %.1f $value]
    return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

set summary {}
proc emit {text} {
    global summary
    lappend summary $text
    puts $text
}

emit "scan_hops: $::env(DB), corner $corner, $parasitics"
emit "Times in ps. Arrivals are the timer's rising clock arrivals at CLK, with"
emit "propagated clocks and the SDC derates, and no CRPR is taken off."
emit "skew is capture late minus launch late, and hold skew capture late minus"
emit "launch early. A hop is same leaf when one cell drives both CLK nets."

set labels {same "same leaf" other "other leaf" scan_in "from scan_in" scan_out "to scan_out"}
set by_class {}
foreach row [dict values $hops] {
    dict lappend by_class [lindex $row 2] $row
}

emit ""
emit [format "%-13s %6s %7s %7s %7s %7s %8s %8s %7s %6s %6s %6s" \
          class hops "skew" "p99" median "hold" "slack" "slack" buffers hold "with" most]
emit [format "%-13s %6s %7s %7s %7s %7s %8s %8s %7s %6s %6s %6s" \
          "" "" worst skew skew "skew" worst median "" bufs bufs "on hop"]
foreach {class label} $labels {
    set rows [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
    set skews {}
    set hold_skews {}
    set slacks {}
    set buffers 0
    set holds 0
    set carrying 0
    set most 0
    foreach row $rows {
        lassign [lrange $row 13 17] skew hold_skew count hold_count slack
        if {$skew ne ""} {
            lappend skews $skew
        }
        if {$hold_skew ne ""} {
            lappend hold_skews $hold_skew
        }
        if {$slack ne ""} {
            lappend slacks $slack
        }
        incr buffers $count
        incr holds $hold_count
        if {$count} {
            incr carrying
        }
        set most [expr {max($most, $count)}]
    }
    set skews [lsort -real $skews]
    set slacks [lsort -real $slacks]
    set worst ""
    set p99 ""
    set middle ""
    set hold_worst ""
    if {[llength $skews]} {
        set worst  [lindex $skews end]
        set p99    [rank $skews 0.99]
        set middle [median $skews]
        set hold_worst [tcl::mathfunc::max {*}$hold_skews]
    }
    set slack_worst ""
    set slack_middle ""
    if {[llength $slacks]} {
        set slack_worst  [lindex $slacks 0]
        set slack_middle [median $slacks]
    }
    emit [format "%-13s %6d %7s %7s %7s %7s %8s %8s %7d %6d %6d %6d" $label [llength $rows] \
              [figure $worst] [figure $p99] [figure $middle] [figure $hold_worst] \
              [figure $slack_worst] [figure $slack_middle] $buffers $holds $carrying $most]
}

emit ""
emit [format "%-5s %-5s %6s %6s %6s %7s %7s %8s" chain clock flops same other buffers "skew" "slack"]
emit [format "%-5s %-5s %6s %6s %6s %7s %7s %8s" "" "" "" leaf leaf "" worst worst]
set counted 0
set chains 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops 0
    set same 0
    set other 0
    set buffers 0
    set skews {}
    set slacks {}
    foreach key [dict keys $hops $chain,*] {
        set row [dict get $hops $key]
        set class [lindex $row 2]
        if {$class eq "scan_out"} continue
        incr flops
        if {$class eq "same"} {
            incr same
        } elseif {$class eq "other"} {
            incr other
        }
        incr buffers [lindex $row 15]
        if {[lindex $row 13] ne ""} {
            lappend skews [lindex $row 13]
        }
        if {[lindex $row 17] ne ""} {
            lappend slacks [lindex $row 17]
        }
    }
    set clock [expr {[dict exists $chain_clocks $chain] ? [dict get $chain_clocks $chain] : "-"}]
    if {$flops} {
        incr chains
    }
    incr counted $flops
    set skew_worst  [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : ""}]
    set slack_worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
    emit [format "%-5d %-5s %6d %6d %6d %7d %7s %8s" $chain $clock $flops $same $other $buffers \
              [figure $skew_worst] [figure $slack_worst]]
}

if {$counted != $scan_flops} {
    lappend problems "$counted hops against $scan_flops scan flip-flops"
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------
emit ""
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        emit "scan_hops: $problem"
    }
    if {[llength $problems] > 20} {
        emit "scan_hops: and [expr {[llength $problems] - 20}] more"
    }
    emit "scan_hops: FAIL [llength $problems] problems in $chains chains"
} else {
    emit "scan_hops: DONE $counted hops in $chains chains"
}
set channel [open $out_path w]
puts $channel [join $summary \n]
close $channel
if {[llength $problems]} {
    exit 1
}
