#==============================================================================
# spares.tcl: spare-cell islands for metal-only changes
#==============================================================================
# Islands stand on a square grid over the standard-cell rows of both legs,
# each the same mix of gates and a flip-flop, every input tied low through the
# island's tie cell and every output open. Where a grid point falls on a
# macro, a blockage, the slice's fence or off the rows, the island moves to
# the nearest free spot within half a pitch, or is dropped; islands are then
# added where placed cells are left out of reach. The gates are held from
# repair and sizing. The flip-flops have their clock tied low like their
# data: an ECO that needs one joins its CLK to the nearest clk leaf in
# metal. On a clock branch of their own they cost 0.3 mW of clock power and
# 1,110 more hold buffers; on the control branch, 70 more hold buffers and
# 0.4 points of SLVT share (runs/closure.rst, section 7). Repair has nothing
# to time on them. Detailed placement legalizes
# the islands once and fixes them, so that nothing moves them after.
source flow/settings.tcl
read_stage 5_gplace

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc master {kind} {
    set cell [$::db findMaster ${kind}_ASAP7_75t_$::spare_vt]
    if {$cell eq "NULL"} {
        error "spares: no cell ${kind}_ASAP7_75t_$::spare_vt"
    }
    return $cell
}

#------------------------------------------------------------------------------
# Free area: rows less macros with halos, blockages and fences
#------------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set row_orient([$box yMin]) [$row getOrient]
}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                           [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

set island_width 0.0
foreach {kind count} $spare_mix {
    set island_width [expr {$island_width + $count * [um [[master $kind] getWidth]]}]
}
set island_width [expr {$island_width + [um [[master $spare_tie] getWidth]]}]
# Two rows: the island is about half as wide as its cells in a line
set island_span [expr {$island_width / 2.0 + 1.0}]
set row_height  [um [[master [lindex $spare_mix 0]] getHeight]]

# An island at (x, y) needs two rows from y up, free for its span
proc free_at {x y} {
    set x1 [expr {$x + $::island_span}]
    set y1 [expr {$y + 2 * $::row_height}]
    set covered 0
    foreach row $::rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$ry0 >= $y - 1e-6 && $ry1 <= $y1 + 1e-6 && $rx0 <= $x + 1e-6 && $rx1 >= $x1 - 1e-6} {
            incr covered
        }
    }
    if {$covered < 2} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {min($x1, $bx1) > max($x, $bx0) && min($y1, $by1) > max($y, $by0)} {
            return 0
        }
    }
    return 1
}

# The nearest free spot to (x, y) within a radius, on row edges and a
# one-micron step, or nothing
proc free_spot {x y radius} {
    set best {}
    set best_distance {}
    set row_ys [lsort -real -unique [lmap row $::rows {lindex $row 1}]]
    foreach ry $row_ys {
        if {abs($ry - $y) > $radius} continue
        for {set dx [expr {-int($radius)}]} {$dx <= int($radius)} {incr dx} {
            set cx [expr {$x + $dx}]
            set distance [expr {hypot($cx - $x, $ry - $y)}]
            if {$distance > $radius} continue
            if {$best_distance ne "" && $distance >= $best_distance} continue
            if {[free_at $cx $ry]} {
                set best [list $cx $ry]
                set best_distance $distance
            }
        }
    }
    return $best
}

#------------------------------------------------------------------------------
# Island sites: the grid, then spots for cells left out of reach
#------------------------------------------------------------------------------
set core [$block getCoreArea]
set cx0 [um [$core xMin]]
set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]
set cy1 [um [$core yMax]]

set sites {}
for {set y [expr {$cy0 + $spare_pitch / 2.0}]} {$y < $cy1} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$cx0 + $spare_pitch / 2.0}]} {$x < $cx1} {set x [expr {$x + $spare_pitch}]} {
        set spot [free_spot $x $y [expr {$spare_pitch / 2.0}]]
        if {$spot ne ""} {
            lappend sites $spot
        }
    }
}
set grid_sites [llength $sites]

proc island_centre {site} {
    lassign $site x y
    return [list [expr {$x + $::island_span / 2.0}] [expr {$y + $::row_height}]]
}

proc nearest_site {x y} {
    set best {}
    foreach site $::sites {
        lassign [island_centre $site] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Row spans by row height step, to tell a placed cell on the rows from one
# that global placement left over a macro or a blockage for legalization
set row_base [lindex [lsort -real [lmap row $rows {lindex $row 1}]] 0]
foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    dict lappend row_spans [expr {int(round(($ry0 - $row_base) / $row_height))}] [list $rx0 $rx1]
}
proc on_rows {x y} {
    set key [expr {int(floor(($y - $::row_base) / $::row_height))}]
    if {![dict exists $::row_spans $key]} {
        return 0
    }
    foreach span [dict get $::row_spans $key] {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Placed standard cells on the rows, in a fixed order
set cells {}
set off_rows 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [string match TAPCELL* [$cell getName]]} continue
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    if {![on_rows $x $y]} {
        incr off_rows
        continue
    }
    lappend cells [list [$inst getName] $x $y]
}
set cells [lsort -index 0 $cells]

for {set round 0} {$round < 64} {incr round} {
    set worst {}
    foreach cell $cells {
        lassign $cell name x y
        set distance [nearest_site $x $y]
        if {$distance > $spare_reach && ($worst eq "" || $distance > [lindex $worst 0])} {
            set worst [list $distance $x $y $name]
        }
    }
    if {$worst eq ""} break
    lassign $worst distance x y name
    set spot [free_spot [expr {$x - $island_span / 2.0}] [expr {$y - $row_height}] $spare_reach]
    if {$spot eq ""} {
        error [format "spares: no free spot within %.1f um of %s" $spare_reach $name]
    }
    lappend sites $spot
}
set far 0.0
foreach cell $cells {
    lassign $cell name x y
    set far [expr {max($far, [nearest_site $x $y])}]
}
if {$far > $spare_reach} {
    error [format "spares: a placed cell is %.1f um from the nearest island after the last round" $far]
}

#------------------------------------------------------------------------------
# Islands
#------------------------------------------------------------------------------
set gates 0
set flops 0
set index 0
foreach site $sites {
    lassign $site x y
    set island [format "spare_%03d" $index]
    set tie [odb::dbInst_create $block [master $spare_tie] ${island}_tie]
    set tie_net [odb::dbNet_create $block ${island}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set cursor $x
    set lane 0
    set members [list $tie]
    foreach {kind count} $spare_mix {
        for {set n 0} {$n < $count} {incr n} {
            set cell [master $kind]
            set inst [odb::dbInst_create $block $cell ${island}_[string tolower $kind]_$n]
            lappend members $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                $iterm connect $tie_net
            }
            if {[$cell isSequential]} {
                incr flops
            } else {
                $inst setDoNotTouch 1
                incr gates
            }
        }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1
    # Two rows, filled left to right, the first row up to half the width
    set row_x(0) $x
    set row_x(1) $x
    set row_fill 0.0
    foreach inst $members {
        set width [um [[$inst getMaster] getWidth]]
        set lane [expr {$row_fill + $width > $island_width / 2.0 + 1e-6 ? 1 : 0}]
        if {$lane == 0} {
            set row_fill [expr {$row_fill + $width}]
        }
        set iy [expr {round(($y + $lane * $row_height) * $dbu)}]
        $inst setLocation [expr {round($row_x($lane) * $dbu)}] $iy
        if {[info exists row_orient($iy)]} {
            $inst setOrient $row_orient($iy)
        }
        $inst setPlacementStatus PLACED
        set row_x($lane) [expr {$row_x($lane) + $width}]
    }
    incr index
}
global_connect

puts [format "spares: %d islands (%d on the %.1f um grid), %d gates, %d flip-flops, %d tie cells; farthest placed cell %.1f um from an island (%d cells off the rows left to legalization)" \
          [llength $sites] $grid_sites $spare_pitch $gates $flops [llength $sites] $far $off_rows]
estimate_parasitics -placement
write_stage 5_spares
