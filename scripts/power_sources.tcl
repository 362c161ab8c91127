#==============================================================================
# power_sources.tcl: supply feed points for the IR-drop check
#==============================================================================
# DB names the layout and OUT the TOML file to write. The chip's M8 straps
# run east to west, one VDD and one VSS strap in every 30 um, and feed the
# block where they cross its M7 straps of the same net.
source flow/settings.tcl

set pair_pitch 30.0
set net_offsets {VDD 7.5 VSS 22.5}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [expr {double([[$block getDieArea] yMax]) / $dbu}]

set channel [open $::env(OUT) w]
puts $channel "# Feed points where the chip's M8 straps cross the block's M7 straps,"
puts $channel "# one VDD and one VSS strap every $pair_pitch um; written by scripts/power_sources.tcl"
puts $channel "\[power\]"
dict for {net_name offset} $net_offsets {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                 [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set points {}
    for {set y $offset} {$y < $top} {set y [expr {$y + $pair_pitch}]} {
        foreach strap [lsort -real -index 0 $straps] {
            lassign $strap x low high
            if {$y > $low && $y < $high} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $channel "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
    puts "power_sources: $net_name fed at [llength $points] points"
}
close $channel
