#==============================================================================
# patch.tcl: ECO connections on spare cells and their global routes
#==============================================================================
# Nothing is placed, sized or removed: pins move from net to net, and the
# nets whose pins changed lose their wires and get new global routes.
source flow/settings.tcl
set eco_dir $result_dir

read_corner_views
read_db $eco_dir/0_start.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
}

global_route -start_incremental

proc eco_connect {inst_name pin net_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: no pin $inst_name/$pin"
    }
    # A spare is held only until it is used
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
}

source $eco_dir/connections.tcl

# Tie nets keep their hold on what is still tied
foreach net [$block getNets] {
    if {[string match spare_*_tie_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set changed {}
set emptied {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $net
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            lappend emptied $name
        }
    }
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# The base layers: every cell where it was, of the same master
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "patch: $moved cells changed master or place, [llength [$block getInsts]] cells against [dict size $cells_before]"
}
set channel [open $eco_dir/1_patch_nets.txt w]
foreach net $changed {
    puts $channel [$net getName]
}
close $channel
puts "patch: [llength $changed] nets with new pins, [llength $emptied] left with one pin: [join $emptied {, }]"
write_db $eco_dir/1_patch.odb
