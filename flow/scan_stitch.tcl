#==============================================================================
# scan_stitch.tcl: scan chains by location and the scan_en tree
#==============================================================================
source flow/settings.tcl
read_stage 5_spares

set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Netlist walks
#------------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            set iterm [lindex [signal_inputs $inst] 0]
        } else {
            return ""
        }
    }
    return ""
}

# The cell behind a data pin, through buffers and inverters
proc source_cell {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return ""
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [llength [signal_inputs $inst]] != 1} {
            return $inst
        }
        set iterm [lindex [signal_inputs $inst] 0]
    }
    return ""
}

# The data pins that an output reaches through buffers and inverters, leaving
# out the scan inputs, which still read their own flip-flops
proc data_loads {iterm} {
    set loads {}
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
        set inst [$load getInst]
        if {![[$inst getMaster] isBlock] && [llength [signal_inputs $inst]] == 1} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set loads [concat $loads [data_loads $output]]
                }
            }
        } else {
            lappend loads $load
        }
    }
    return $loads
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

#------------------------------------------------------------------------------
# Scan flip-flops by clock, synchronizer pairs kept together
#------------------------------------------------------------------------------
set domain {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {clk pclk}} {
        error "scan_stitch: [$inst getName] has no clock from clk or pclk"
    }
    dict set domain $inst $port
}

# A synchronizer's first scan stage reads a flip-flop of the other clock, or
# a reset synchronizer's asynchronous stage. It goes into the chain just ahead
# of its next stage, so that no chain ends on it and it feeds no other flop.
set second_of {}
set is_second {}
dict for {inst port} $domain {
    set source [source_cell [$inst findITerm D]]
    if {$source eq ""} continue
    if {[dict exists $domain $source]} {
        if {[dict get $domain $source] eq $port} continue
    } elseif {![string match DFFASR* [[$source getMaster] getName]]} {
        continue
    }
    set loads [data_loads [$inst findITerm QN]]
    if {[llength $loads] != 1} continue
    set second [[lindex $loads 0] getInst]
    if {![dict exists $domain $second] || [[lindex $loads 0] getMTerm] ne [[$second findITerm D] getMTerm]} continue
    dict set second_of $inst $second
    dict set is_second $second 1
}

# Units of one or two flip-flops at the first one's place
set units {clk {} pclk {}}
dict for {inst port} $domain {
    if {[dict exists $is_second $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    dict lappend units $port [concat [location $inst] [list $members]]
}
puts "scan_stitch: [dict size $domain] scan flip-flops, [dict size $second_of] synchronizer pairs"

#------------------------------------------------------------------------------
# Chains: bands by height, each run east along its lower half and back west
# along its upper half, so that both ends lie near the west edge
#------------------------------------------------------------------------------
proc serpentine {band} {
    set band  [lsort -integer -index 1 $band]
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set flops {}
    foreach unit [concat $lower $upper] {
        set flops [concat $flops [lindex $unit 2]]
    }
    return $flops
}

set core_chains [expr {$scan_chain_count - 1}]
set core_units  [lsort -integer -index 1 [dict get $units clk]]
set core_flops  0
foreach unit $core_units {
    incr core_flops [llength [lindex $unit 2]]
}

# Core chains from the south up, in the order of their scan_in pins
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin [$block findBTerm "scan_in\[$chain\]"]
    lassign [$pin getFirstPinLocation] found x y
    lappend ports [list $chain $y]
}
set ports [lsort -integer -index 1 $ports]

set chains {}
set taken 0
set band {}
set index 0
foreach unit $core_units {
    lappend band $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ($index + 1) * $core_flops / double($core_chains) && $index < $core_chains - 1} {
        dict set chains [lindex $ports $index 0] [serpentine $band]
        set band {}
        incr index
    }
}
dict set chains [lindex $ports $index 0] [serpentine $band]
dict set chains $core_chains [serpentine [dict get $units pclk]]

#------------------------------------------------------------------------------
# Stitching
#------------------------------------------------------------------------------
set chain_file [open $result_dir/6_stitch_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    set previous $in_net
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low: its port buffer now reads the chain's end
    set out_net [$out_port getNet]
    set driver  [driver_of $out_net]
    if {$driver ne "" && [llength [signal_inputs [$driver getInst]]] == 1} {
        set input [lindex [signal_inputs [$driver getInst]] 0]
        $input disconnect
        $input connect $previous
    } else {
        $out_port disconnect
        $out_port connect $previous
    }

    puts $chain_file "chain $chain [dict get $domain [lindex $flops 0]] [llength $flops]"
    foreach flop $flops {
        puts $chain_file "  [$flop getName]"
    }
}
close $chain_file

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

#------------------------------------------------------------------------------
# scan_en tree: clusters of nearby loads, each behind a buffer at its centre
#------------------------------------------------------------------------------
# Halves a list of {x y iterm} along its longer side until each part is small enough
proc clusters {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size] [clusters [lrange $sorted $half end] $size]]
}

# One buffer for each cluster of sinks; returns the buffers' inputs as sinks
proc buffer_clusters {sinks size master_name prefix} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    set count 0
    foreach cluster [clusters $sinks $size] {
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / double([llength $cluster]))}]
        set buffer [odb::dbInst_create $block $master ${prefix}_$count]
        set net [odb::dbNet_create $block ${prefix}_net_$count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach sink $cluster {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm Y] connect $net
        lappend inputs [list $x $y [$buffer findITerm A]]
        incr count
    }
    return $inputs
}

# Loads of scan_en, behind any buffers that synthesis put there
proc enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            error "scan_stitch: scan_en passes an inverter, [$inst getName]"
        }
        if {[string match BUF* $master]} {
            set loads [concat $loads [enable_loads [[$inst findITerm Y] getNet]]]
            odb::dbInst_destroy $inst
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set scan_en_net [[$block findBTerm scan_en] getNet]
$scan_en_net setDoNotTouch 0
set sinks {}
foreach iterm [enable_loads $scan_en_net] {
    lassign [location [$iterm getInst]] x y
    lappend sinks [list $x $y $iterm]
}
puts "scan_stitch: scan_en drives [llength $sinks] pins"

set level 0
while {[llength $sinks] > 1} {
    set master [expr {$level == 0 ? $scan_leaf_buffer : $scan_trunk_buffer}]
    set sinks [buffer_clusters $sinks $scan_leaf_fanout $master scan_en_tree_$level]
    incr level
}
[lindex $sinks 0 2] connect $scan_en_net
global_connect
puts "scan_stitch: scan_en tree of $level levels"
estimate_parasitics -placement

write_stage 6_stitch
