#==============================================================================
# check_floorplan.tcl: floorplan and scan check of a placed DEF
#==============================================================================
# DEF names the placed layout; the flow's settings give the targets
source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set faults 0

proc verdict {name problems} {
    global faults
    if {[llength $problems]} {
        incr faults
        puts "check_floorplan: FAIL $name: [llength $problems], such as [join [lrange $problems 0 4] {; }]"
    } else {
        puts "check_floorplan: PASS $name"
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shape_layer {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getName]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
}

#------------------------------------------------------------------------------
# Utilization over the L
#------------------------------------------------------------------------------
source scripts/utilization.tcl
set problems {}
if {$utilization < $core_utilization - 1.0 || $utilization > $placed_utilization_max} {
    lappend problems [format "%.2f%% outside %.1f to %.1f%%" $utilization [expr {$core_utilization - 1.0}] $placed_utilization_max]
}
verdict utilization $problems

#------------------------------------------------------------------------------
# Notch and strip: the blockages, and nothing in them
#------------------------------------------------------------------------------
set notch {}
set strips {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [rect $box]
    } else {
        lappend strips [rect $box]
    }
}
set problems {}
if {$notch eq ""} {
    lappend problems "no notch blockage"
    set notch {0 0 0 0}
} else {
    set notch_w [expr {double([lindex $notch 2] - [lindex $notch 0]) / $dbu}]
    set notch_h [expr {double([lindex $notch 3] - [lindex $notch 1]) / $dbu}]
    if {abs($notch_w - $notch_width_share * $die_w) > 0.5 || abs($notch_h - $notch_height_share * $die_h) > 0.5} {
        lappend problems "notch $notch_w x $notch_h um, planned [expr {$notch_width_share * $die_w}] x [expr {$notch_height_share * $die_h}]"
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    if {[rect [$obstruction getBBox]] eq $notch} {
        lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
    }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
        lappend problems "no obstruction on [$layer getName]"
    }
}
verdict "notch blocked on every layer" $problems

set keepouts [concat [list $notch] $strips]
set problems {}
foreach inst [$block getInsts] {
    foreach keepout $keepouts {
        if {[overlap [rect [$inst getBBox]] $keepout]} {
            lappend problems "cell [$inst getName]"
        }
    }
}
foreach row [$block getRows] {
    foreach keepout $keepouts {
        if {[overlap [rect [$row getBBox]] $keepout]} {
            lappend problems "row [$row getName]"
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [rect $shape] $notch]} {
                lappend problems "grid of [$net getName] on [shape_layer $shape]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set bounds [$wire getBBox]
    if {$bounds eq "NULL" || ![overlap [rect $bounds] $notch]} continue
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[overlap [rect $shape] $notch]} {
            lappend problems "wire of [$net getName] on [shape_layer $shape]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap [rect $box] $notch]} {
                lappend problems "pin [$bterm getName]"
            }
        }
    }
}
verdict "notch and strip empty" $problems

# Cells keep the halo around each macro
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach macro $macros {
    lassign [rect [$macro getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[overlap [rect [$inst getBBox]] $zone]} {
            lappend problems "[$inst getName] by [$macro getName]"
        }
    }
}
verdict "macro halos empty" $problems

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------
set problems {}
set counts {}
foreach macro $macros {
    dict incr counts [[$macro getMaster] getName]
    if {[$macro getOrient] ni {R0 MY}} {
        lappend problems "[$macro getName] is [$macro getOrient]"
    }
}
if {$counts ne {fakeram7_256x256 9 fakeram7_64x256 1} && $counts ne {fakeram7_64x256 1 fakeram7_256x256 9}} {
    lappend problems "macros $counts"
}
verdict "macros R0 or MY" $problems

#------------------------------------------------------------------------------
# Pin sides
#------------------------------------------------------------------------------
proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [rect $box]
        }
    }
    return {}
}

set south_row_west [$die xMax]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] < [$die yMax] / 4} {
        set south_row_west [expr {min($south_row_west, [$box xMin])}]
    }
}
# A pin must end within 100 nm of its edge, too little for a wire with its
# spacing, or the block's wires can lie between it and the top's router
set edge [expr {round(0.100 * $dbu)}]
set problems {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [pin_box $bterm]
    if {$box eq ""} {
        lappend problems "$name has no pin"
        continue
    }
    lassign $box x0 y0 x1 y1
    if {[string match s_axis_* $name]} {
        if {abs($x1 - [lindex $notch 0]) > $edge || $y0 < $sample_pin_low * [$die yMax] || $y1 > $sample_pin_high * [$die yMax]} {
            lappend problems "$name at ([microns $x0] [microns $y0]), off the notch edge"
        }
    } elseif {[string match m_axis_* $name]} {
        if {$y0 > [$die yMin] + $edge || $x1 > $south_row_west} {
            lappend problems "$name at ([microns $x0] [microns $y0]), off the south edge west of the banks"
        }
    } elseif {$x0 > [$die xMin] + $edge} {
        lappend problems "$name at ([microns $x0] [microns $y0]), off the west edge"
    } elseif {$name eq "clk" && abs(($y0 + $y1) / 2 - [lindex $notch 1]) > 5 * $dbu} {
        lappend problems "clk at [microns $y0], away from the joint at [microns [lindex $notch 1]]"
    }
}
verdict "pin sides" $problems

#------------------------------------------------------------------------------
# Scan chains
#------------------------------------------------------------------------------
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 && ![[$inst getMaster] isBlock]}]
}

# Scan inputs and ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[single_input $inst] && ![string match SDFH* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [concat $found [scan_loads [$output getNet]]]
                }
            }
        }
    }
    return $found
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[single_input $inst]} {
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
        } else {
            return ""
        }
    }
    return ""
}

set problems {}
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set clock [expr {$chain == $scan_chain_count - 1 ? "pclk" : "clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "chain $chain has no scan_in"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended ""
    while {$length <= [llength [$block getInsts]]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ended "[llength $loads] scan loads after $length flip-flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            set ended $load
            break
        }
        if {[clock_port [$load findITerm CLK]] ne $clock} {
            lappend problems "chain $chain holds [$load getName], not on $clock"
        }
        incr length
        set net [[$load findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $ended"
    }
    incr stitched $length
    puts "check_floorplan: chain $chain on $clock, $length flip-flops"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flip-flops in the chains"
}
verdict "$scan_chain_count scan chains" $problems

#------------------------------------------------------------------------------
# Routing layers M1 to M7
#------------------------------------------------------------------------------
set allowed {M1 M2 M3 M4 M5 M6 M7}
set problems {}
foreach range [list $signal_layers $clock_layers] {
    foreach layer [split $range -] {
        if {$layer ni $allowed} {
            lappend problems "routing layer $layer in the settings"
        }
    }
}
foreach layer [list $hor_pin_layer $ver_pin_layer] {
    if {$layer ni $allowed} {
        lappend problems "pin layer $layer in the settings"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            foreach layer [split [shape_layer $shape] -] {
                if {$layer ni $allowed} {
                    lappend problems "grid of [$net getName] on $layer"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            foreach layer [split [shape_layer $box] -] {
                if {$layer ni $allowed} {
                    lappend problems "pin [$bterm getName] on $layer"
                }
            }
        }
    }
}
verdict "routing layers M1 to M7" $problems

if {$faults} {
    puts "check_floorplan: $faults checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
