#==============================================================================
# spare_report.tcl: spare cells by kind, reach, ties and clock power
#==============================================================================
# DB names the layout, SPEF its parasitics and OUT the report to write.
# SPARE_DISTANCE_MOST is the bar in um on the farthest placed cell from a
# free spare of each kind.
source flow/settings.tcl

set distance_most 25.0
if {[info exists ::env(SPARE_DISTANCE_MOST)]} {
    set distance_most $::env(SPARE_DISTANCE_MOST)
}
set problems {}
foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)]} {
        puts "spare_report: FAIL no $name given"
        exit 1
    }
}
foreach path [list $::env(DB) $::env(SPEF)] {
    if {![file readable $path]} {
        puts "spare_report: FAIL no file $path"
        exit 1
    }
}

#------------------------------------------------------------------------------
# Layout at the typical corner
#------------------------------------------------------------------------------
# RVT first so that its units hold. The SRAMs have one view for all corners.
set typical_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend typical_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
}
lappend typical_libs $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib

set_thread_count 4
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $typical_libs {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set period [get_property [get_clocks clk] period]

# Supply of the typical view, for the switching of the clock pins
set channel [open [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]]
regexp {nom_voltage\s*:\s*([0-9.]+)} [read $channel] -> supply
close $channel

#------------------------------------------------------------------------------
# Spares and placed cells
#------------------------------------------------------------------------------
set spares {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spares $inst
        continue
    }
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [list $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {![llength $spares]} {
    puts "spare_report: FAIL no spare cells in $::env(DB)"
    exit 1
}
set cells [lsort -real -index 2 [lsort -real -index 1 $cells]]

#------------------------------------------------------------------------------
# Ties, use and clock of each spare
#------------------------------------------------------------------------------
# A spare whose output drives a net is in use, and its inputs may then be on
# any net. A free spare must have every input on a tie net, the
# flip-flop's CLK too. An open input fails in either case.
set islands {}
set by_kind {}
set in_use {}
set free {}
set flops {}
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [regsub {_ASAP7_75t_\w+$} [$master getName] ""]
    if {![regexp {^(spare_\d+)_} $name -> island]} {
        lappend problems "$name is named as no island's"
        set island -
    }
    dict incr islands $island
    dict lappend by_kind $kind $inst

    set driving 0
    set foreign {}
    set open {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                set driving 1
            }
            continue
        }
        if {$net eq "NULL"} {
            lappend open $pin
        } elseif {![string match spare_*_tie_lo [$net getName]]} {
            lappend foreign "$pin on [$net getName]"
        }
    }

    if {$kind eq $spare_tie} {
        set tie_net [[$inst findITerm L] getNet]
        if {$tie_net eq "NULL" || [$tie_net getName] ne "${island}_tie_lo"} {
            lappend problems "$name does not drive ${island}_tie_lo"
        }
        continue
    }
    if {[llength $open]} {
        lappend problems "$name has [join $open {, }] on no net"
    }
    if {$driving || [llength $foreign]} {
        lappend in_use $name
        if {!$driving} {
            lappend problems "$name is off its tie: [join $foreign {, }]"
        }
    } else {
        dict lappend free $kind $inst
    }
    if {[$master isSequential]} {
        lappend flops $inst
    }
}

#------------------------------------------------------------------------------
# Farthest placed cell from a free spare of each kind
#------------------------------------------------------------------------------
# Cells run along the rows, so the nearest spare of the last cell is tried
# first. A cell nearer than the farthest found so far is passed over at once.
proc farthest {cells points} {
    set worst 0.0
    set worst_name ""
    set hint 0
    foreach cell $cells {
        lassign $cell name x y
        set best [expr {([lindex $points $hint] - $x) ** 2 + ([lindex $points $hint+1] - $y) ** 2}]
        if {$best <= $worst} continue
        set index 0
        foreach {px py} $points {
            set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
            if {$distance < $best} {
                set best $distance
                set hint $index
                if {$best <= $worst} break
            }
            incr index 2
        }
        if {$best > $worst} {
            set worst $best
            set worst_name $name
        }
    }
    return [list [expr {sqrt($worst)}] $worst_name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

#------------------------------------------------------------------------------
# Kinds
#------------------------------------------------------------------------------
set rows {}
set total_count 0
set total_area 0.0
set total_leakage 0.0
foreach kind [lsort [dict keys $by_kind]] {
    set insts [dict get $by_kind $kind]
    set area 0.0
    set leakage 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set leakage [expr {$leakage + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 2]}]
    }
    incr total_count [llength $insts]
    set total_area [expr {$total_area + $area}]
    set total_leakage [expr {$total_leakage + $leakage}]
    if {$kind eq $spare_tie} {
        lappend rows [list $kind [llength $insts] 0 $area $leakage - -]
        continue
    }
    set points {}
    if {[dict exists $free $kind]} {
        foreach inst [dict get $free $kind] {
            lappend points {*}[centre $inst]
        }
    }
    if {![llength $points]} {
        lappend problems "no free $kind is left"
        lappend rows [list $kind [llength $insts] 0 $area $leakage - -]
        continue
    }
    lassign [farthest $cells $points] distance cell
    if {$distance > $distance_most} {
        lappend problems [format "%s is %.1f um from the nearest free %s" $cell $distance $kind]
    }
    lappend rows [list $kind [llength $insts] [expr {[llength $points] / 2}] $area $leakage $distance $cell]
}

#------------------------------------------------------------------------------
# Placed cells by nearest island
#------------------------------------------------------------------------------
set island_boxes {}
foreach inst $spares {
    regexp {^(spare_\d+)_} [$inst getName] -> island
    set box [$inst getBBox]
    if {[dict exists $island_boxes $island]} {
        lassign [dict get $island_boxes $island] x0 y0 x1 y1
        dict set island_boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set island_boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc nearest_islands {cells island_boxes} {
    set centres {}
    set served {}
    dict for {island box} $island_boxes {
        lassign $box x0 y0 x1 y1
        lappend centres $island [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]
        dict set served $island 0
    }
    foreach cell $cells {
        lassign $cell name x y
        set best ""
        foreach {island cx cy} $centres {
            set distance [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $island
            }
        }
        dict incr served $nearest
    }
    return $served
}

set served_counts [lsort -stride 2 -index 1 -integer [nearest_islands $cells $island_boxes]]
set counts [dict values $served_counts]
set quartiles [lmap share {0.25 0.5 0.75} {lindex $counts [expr {int($share * ([llength $counts] - 1))}]}]

#------------------------------------------------------------------------------
# Clock power of the spare flip-flops
#------------------------------------------------------------------------------
# Clock cells whose every sink is a spare flip-flop or another such cell
# exist for the spares alone; their power holds the switching of the nets
# that reach the spares' CLK pins.
set served {}
foreach inst $flops {
    dict set served [$inst getName] 1
}
set frontier [lmap inst $flops {[$inst findITerm CLK] getNet}]
set branch {}
while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set alone 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && ![dict exists $served [[$iterm getInst] getName]]} {
            set alone 0
        }
    }
    if {!$alone || $driver eq "" || [dict exists $served [$driver getName]]} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [$iterm getNet]
        }
    }
    if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} continue
    dict set served [$driver getName] 1
    lappend branch $driver
    lappend frontier [lindex $inputs 0]
}

set flop_internal 0.0
set pin_switching 0.0
foreach inst $flops {
    set power [sta::instance_power [sta::find_instance [$inst getName]] $corner]
    set flop_internal [expr {$flop_internal + [lindex $power 0]}]
    # A CLK pin tied low does not switch
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL" || [string match spare_*_tie_lo [$clock_net getName]]} continue
    set capacitance [get_property [get_lib_pins */[[$inst getMaster] getName]/CLK] capacitance]
    set pin_switching [expr {$pin_switching + $capacitance * 1e-15 * $supply ** 2 / ($period * 1e-12)}]
}
set branch_power 0.0
foreach inst $branch {
    set branch_power [expr {$branch_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]}]
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set report {}
proc emit {text} {
    global report
    lappend report $text
    puts $text
}

emit "spare_report: $::env(DB), TT at $supply V, SPEF $::env(SPEF)"
emit [format "%d islands, %d spare cells, %d in use (connected beyond their tie)" \
          [dict size $islands] $total_count [llength $in_use]]
emit [format "Farthest: the placed cell (no fill, tap or spare) farthest from a free spare of the kind, centre to centre, bar %.1f um" \
          $distance_most]
emit ""
emit [format "%-10s %6s %6s %10s %12s %10s  %s" kind count free "area um2" "leakage nW" "farthest" "farthest cell"]
foreach row $rows {
    lassign $row kind count free_count area leakage distance cell
    set shown [expr {$distance eq "-" ? "-" : [format %.1f $distance]}]
    emit [format "%-10s %6d %6s %10.2f %12.2f %10s  %s" $kind $count \
              [expr {$kind eq $spare_tie ? "-" : $free_count}] $area [expr {$leakage * 1e9}] $shown $cell]
}
emit [format "%-10s %6d %6s %10.2f %12.2f" all $total_count "" $total_area [expr {$total_leakage * 1e9}]]
emit ""
emit [format "Placed cells by nearest island: least %d (%s), quartiles %s, most %d (%s)" \
          [lindex $served_counts 1] [lindex $served_counts 0] [join $quartiles " / "] \
          [lindex $served_counts end] [lindex $served_counts end-1]]
emit ""
emit [format "Clock of the %d spare flip-flops at a %.1f ps period, propagated:" [llength $flops] $period]
emit [format "  %-52s %8.2f uW" "internal power of the flip-flops" [expr {$flop_internal * 1e6}]]
emit [format "  %-52s %8.2f uW" "switching of their CLK pins (C V2 f)" [expr {$pin_switching * 1e6}]]
emit [format "  %-52s %8.2f uW" "[llength $branch] clock cells serving spares alone, all power" [expr {$branch_power * 1e6}]]
emit [format "  %-52s %8.2f uW" "flip-flops and their own clock cells" [expr {($flop_internal + $branch_power) * 1e6}]]
emit [format "  %-52s %8.2f uW" "clock network of the whole design, all power" [expr {[lindex [sta::design_power $corner] 15] * 1e6}]]
emit ""

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        emit "spare_report: $problem"
    }
    if {[llength $problems] > 20} {
        emit "spare_report: and [expr {[llength $problems] - 20}] more"
    }
    set count [llength $problems]
    emit "spare_report: FAIL $count [expr {$count == 1 ? "problem" : "problems"}] in [dict size $islands] islands"
} else {
    emit [format "spare_report: PASS %d islands, every free spare tied, every kind within %.1f um" \
              [dict size $islands] $distance_most]
}
set channel [open $::env(OUT) w]
puts $channel [join $report \n]
close $channel
if {[llength $problems]} {
    exit 1
}
