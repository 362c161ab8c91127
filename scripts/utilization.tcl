#==============================================================================
# utilization.tcl: cell, tap and macro utilization over the L
#==============================================================================
# DEF names the layout; with UTIL_TOLERANCE (points) it must lie that close
# to the floorplan's target
source flow/settings.tcl

if {[[ord::get_db] getChip] eq "NULL"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The notch is the placement blockage in the die's north-east corner
set notch_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set width  [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    set notch_area [expr {double($width) * $height / ($dbu * $dbu)}]
}
if {$notch_area == 0.0} {
    puts "utilization: FAIL, no notch blockage in the north-east corner"
    exit 1
}
set l_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu) - $notch_area}]

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]
puts [format "utilization: %.2f%% of the L core, %.1f um2 (cells %.1f, taps %.1f, macros %.1f over %.1f um2)" \
          $utilization [expr {$cell_area + $tap_area + $macro_area}] $cell_area $tap_area $macro_area $l_area]

if {[info exists ::env(UTIL_TOLERANCE)]} {
    if {abs($utilization - $core_utilization) > $::env(UTIL_TOLERANCE)} {
        puts [format "utilization: FAIL, %.2f%% is not within %.1f of %.1f%%" $utilization $::env(UTIL_TOLERANCE) $core_utilization]
        exit 1
    }
    puts "utilization: PASS"
}
