#==============================================================================
# scan_restitch.tcl: scan hops joined by clock-tree leaf
#==============================================================================
# Sourced by cts.tcl once the tree stands. Each chain keeps the flip-flops
# that placement gave it, so the chains stay balanced, and is reordered so
# that a hop joins two flip-flops of one leaf wherever the stitched order
# allows. Skew across a hop between leaves is what hold repair pays for.

#------------------------------------------------------------------------------
# Netlist walks
#------------------------------------------------------------------------------
proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc restitch_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc restitch_repeater {inst} {
    return [expr {![[$inst getMaster] isBlock] && [llength [restitch_inputs $inst]] == 1 && \
                  ![string match SDFH* [[$inst getMaster] getName]]}]
}

proc restitch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan inputs and scan_out ports behind a net, through buffers and inverters
proc restitch_sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
        } elseif {[restitch_repeater $inst]} {
            set output [restitch_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set found [concat $found [restitch_sinks [$output getNet]]]
            }
        }
    }
    return $found
}

# Data pins behind an output, through buffers and inverters, scan inputs aside
proc restitch_data_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[restitch_repeater $inst]} {
            set output [restitch_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set loads [concat $loads [restitch_data_loads [$output getNet]]]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc restitch_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    set driver [restitch_driver $net]
    if {$driver eq ""} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

#------------------------------------------------------------------------------
# Chains as stitched
#------------------------------------------------------------------------------
set restitch_block [ord::get_db_block]
set restitch_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$restitch_block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set head ""
    while {1} {
        set sinks [restitch_sinks $net]
        if {[llength $sinks] != 1} {
            error "scan_restitch: chain $chain has [llength $sinks] scan loads after [llength $flops] flip-flops"
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                error "scan_restitch: chain $chain ends at [$sink getName]"
            }
            break
        }
        if {$head eq ""} {
            set head [$sink getNet]
        }
        lappend flops [$sink getInst]
        set net [[[$sink getInst] findITerm QN] getNet]
    }
    dict set restitch_chains $chain [list $head $flops]
}

#------------------------------------------------------------------------------
# New order by leaf
#------------------------------------------------------------------------------
# A flip-flop whose only data load is the next one's D stays just ahead of
# it, which keeps every synchronizer pair as it was stitched. Each half of a
# chain (east along the band's lower half, back west along its upper half)
# is grouped apart, so that a leaf met on both ways adds one hop, not a
# wire across the band.
proc restitch_units {flops} {
    set units {}
    set count [llength $flops]
    for {set index 0} {$index < $count} {incr index} {
        set flop [lindex $flops $index]
        set unit [list $flop]
        while {$index + 1 < $count} {
            set next  [lindex $flops [expr {$index + 1}]]
            set loads [restitch_data_loads [[$flop findITerm QN] getNet]]
            if {[llength $loads] != 1 || [lindex $loads 0] ne [$next findITerm D]} break
            lappend unit $next
            set flop $next
            incr index
        }
        lappend units $unit
    }
    return $units
}

proc restitch_hops {flops} {
    set same 0
    set other 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[restitch_leaf [lindex $flops [expr {$index - 1}]]] eq [restitch_leaf [lindex $flops $index]]} {
            incr same
        } else {
            incr other
        }
    }
    return [list $same $other]
}

set restitch_totals {0 0 0 0}
set chain_file [open $result_dir/8_cts_chains.txt w]
dict for {chain entry} $restitch_chains {
    lassign $entry head flops
    set units [restitch_units $flops]
    set half  [expr {[llength $units] / 2}]

    set groups {}
    set index 0
    foreach unit $units {
        set key [list [expr {$index >= $half}] [restitch_leaf [lindex $unit 0]]]
        dict lappend groups $key [list $index $unit]
        incr index
    }
    set ordered {}
    dict for {key members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
        lappend ordered [list [lindex $key 0] $mean $members]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

    set chain_flops {}
    foreach group $ordered {
        foreach member [lindex $group 2] {
            set chain_flops [concat $chain_flops [lindex $member 1]]
        }
    }
    if {[llength $chain_flops] != [llength $flops]} {
        error "scan_restitch: chain $chain lost flip-flops in the new order"
    }

    lassign [restitch_hops $flops] same_before other_before
    lassign [restitch_hops $chain_flops] same_after other_after
    set restitch_totals [lmap total $restitch_totals value [list $same_before $other_before $same_after $other_after] {
        expr {$total + $value}
    }]
    puts [format "scan_restitch: chain %2d, %4d flip-flops, %3d leaf groups, hops on one leaf %4d -> %4d, across leaves %4d -> %4d" \
              $chain [llength $flops] [llength $ordered] $same_before $same_after $other_before $other_after]

    # Each scan input moves to its new predecessor's output; the end of the
    # chain moves to the scan_out port's buffer
    set released {}
    set previous $head
    foreach flop $chain_flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $previous} {
            lappend released [$si getNet]
            $si disconnect
            $si connect $previous
        }
        set previous [[$flop findITerm QN] getNet]
    }
    set out_port [$restitch_block findBTerm "scan_out\[$chain\]"]
    set out_driver [restitch_driver [$out_port getNet]]
    if {$out_driver eq "" || ![restitch_repeater [$out_driver getInst]]} {
        error "scan_restitch: scan_out\[$chain\] has no port buffer"
    }
    set out_input [lindex [restitch_inputs [$out_driver getInst]] 0]
    if {[$out_input getNet] ne $previous} {
        lappend released [$out_input getNet]
        $out_input disconnect
        $out_input connect $previous
    }

    # Repeaters left without loads go, back to the first net still in use
    while {[llength $released]} {
        set net [lindex $released 0]
        set released [lrange $released 1 end]
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads > 0} continue
        set driver [restitch_driver $net]
        if {$driver eq "" || ![restitch_repeater [$driver getInst]] || [[$driver getInst] isDoNotTouch]} continue
        set input_net [[lindex [restitch_inputs [$driver getInst]] 0] getNet]
        puts "scan_restitch: [[$driver getInst] getName] left without loads, removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        lappend released $input_net
    }

    set clock [expr {$chain == $scan_chain_count - 1 ? "pclk" : "clk"}]
    puts $chain_file "chain $chain $clock [llength $chain_flops]"
    foreach flop $chain_flops {
        puts $chain_file "  [$flop getName]"
    }
}
close $chain_file
lassign $restitch_totals same_before other_before same_after other_after
puts "scan_restitch: hops on one leaf $same_before -> $same_after, across leaves $other_before -> $other_after"
