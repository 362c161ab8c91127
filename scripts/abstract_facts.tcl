#==============================================================================
# abstract_facts.tcl: outline and pins of an abstract or layout
#==============================================================================
# With LEF, the abstract is read as the top level reads it, after TECH_LEF.
# With DB, the routed database is read. OUT receives one fact a line, in um.
set out [open $::env(OUT) w]

proc microns {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc box_words {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

#------------------------------------------------------------------------------
# Abstract
#------------------------------------------------------------------------------
if {[info exists ::env(LEF)]} {
    read_lef $::env(TECH_LEF)
    set tech [ord::get_db_tech]
    if {[$tech findLayer OVERLAP] eq "NULL"} {
        puts "abstract_facts: FAIL $::env(TECH_LEF) has no OVERLAP layer"
        exit 1
    }
    read_lef $::env(LEF)
    set dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster nemours_bc]
    if {$master eq "NULL"} {
        puts "abstract_facts: FAIL no macro nemours_bc in $::env(LEF)"
        exit 1
    }
    puts $out "class [$master getType]"
    puts $out "origin [microns [lindex [$master getOrigin] 0]] [microns [lindex [$master getOrigin] 1]]"
    puts $out "size [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict incr obstructions $layer
        if {$layer eq "OVERLAP"} {
            puts $out "overlap [box_words $box]"
        }
    }
    dict for {layer count} $obstructions {
        puts $out "obstructions $layer $count"
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                puts $out [concat pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                               [[$box getTechLayer] getName] [box_words $box]]
            }
        }
    }
    close $out
    exit
}

#------------------------------------------------------------------------------
# Routed database
#------------------------------------------------------------------------------
read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
puts $out "origin [microns [$die xMin]] [microns [$die yMin]]"
puts $out "size [microns [$die dx]] [microns [$die dy]]"

# The notch is the placement blockage in the die's north-east corner
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        puts $out "notch [box_words $box]"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [concat pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                           [[$box getTechLayer] getName] [box_words $box]]
        }
    }
}
close $out
