#==============================================================================
# check_input_cones.tcl: input cones free of output-to-output arcs
#==============================================================================
# The block's timing models leave out cell arcs from one output pin to
# another, so no such cell may sit between an input port and its first
# registers. NETLIST and SDC give the block, OUT the report. The cone of a
# port is traced net by net and stops at every pin of a sequential cell
# (clock gates included) or a memory, and at output ports. Clock ports, the
# sources of the SDC's clocks, are traced and judged the same way up to the
# first registers and clock gates, and are listed apart.
source flow/settings.tcl

set netlist $::env(NETLIST)
set sdc     $::env(SDC)
set out     $::env(OUT)

foreach path [list $netlist $sdc] {
    if {![file readable $path]} {
        error "check_input_cones: cannot read $path"
    }
}

set_thread_count $thread_count
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_name
read_sdc $sdc

#------------------------------------------------------------------------------
# Library cells
#------------------------------------------------------------------------------
# Each arc set is named "CELL FROM -> TO" and its pins are looked up in the
# cell's own pin list, so that a name which does not parse stops the check.
proc output_arcs {lib_cell} {
    global output_arcs
    set cell_name [get_name $lib_cell]
    if {[info exists output_arcs($cell_name)]} {
        return $output_arcs($cell_name)
    }
    set direction {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        dict set direction [get_name $pin] [get_property $pin direction]
    }
    set arcs {}
    foreach arc_set [get_timing_edges -of_objects $lib_cell] {
        set text [get_full_name $arc_set]
        if {![regexp {^(\S+) (\S+) -> (\S+)$} $text -> owner from to] || $owner ne $cell_name
            || ![dict exists $direction $from] || ![dict exists $direction $to]} {
            error "check_input_cones: unparsed arc of $cell_name: $text"
        }
        if {[dict get $direction $from] eq "output" && [dict get $direction $to] eq "output"} {
            lappend arcs "$from->$to"
        }
    }
    set output_arcs($cell_name) [lsort -unique $arcs]
    return $output_arcs($cell_name)
}

proc stops_cone {lib_cell} {
    expr {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]
          || [get_property $lib_cell is_macro]}
}

#------------------------------------------------------------------------------
# Cone of one port
#------------------------------------------------------------------------------
# Returns the number of loads, the end pins and ports reached, and a dict of
# the cone's cells and their library cells.
proc port_cone {port} {
    set cells {}
    set ends  0
    set loads 0
    set nets  [get_nets -quiet -of_objects $port]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq "output"} continue
            incr loads
            set cell     [get_cells -of_objects $pin]
            set lib_cell [get_lib_cells -quiet -of_objects $cell]
            if {$lib_cell eq ""} {
                error "check_input_cones: [get_full_name $cell] has no library cell"
            }
            if {[stops_cone $lib_cell]} {
                incr ends
                continue
            }
            set name [get_full_name $cell]
            if {[dict exists $cells $name]} continue
            dict set cells $name $lib_cell
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} {
                    lappend nets $next
                }
            }
        }
        foreach output_port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            incr loads
            incr ends
        }
    }
    list $loads $ends $cells
}

#------------------------------------------------------------------------------
# Ports
#------------------------------------------------------------------------------
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
if {![llength $clock_ports]} {
    error "check_input_cones: no clock of $sdc has a port as its source"
}

set inputs [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
if {![llength $inputs]} {
    error "check_input_cones: $design_name has no input ports"
}

set rows(data)  {}
set rows(clock) {}
set failed      {}
foreach name $inputs {
    lassign [port_cone [get_ports $name]] loads ends cells
    if {$loads && !$ends} {
        error "check_input_cones: $name has $loads loads and reaches no register, memory or output"
    }
    set found {}
    dict for {cell lib_cell} $cells {
        set arcs [output_arcs $lib_cell]
        if {[llength $arcs]} {
            lappend found "$cell ([get_name $lib_cell] [join $arcs ,])"
        }
    }
    set class [expr {$name in $clock_ports ? "clock" : "data"}]
    set note  [expr {$loads ? [join [lsort -dictionary $found] "; "] : "no loads"}]
    lappend rows($class) [format "%-24s %6d %6d  %s" $name [dict size $cells] $ends $note]
    if {[llength $found]} {
        lappend failed $name
    }
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------
set channel [open $out w]
puts $channel "Input cones of $design_name in $netlist"
puts $channel "Cells with an arc from one output pin to another are listed by instance, library cell and arc."
foreach {class title} {data "Data ports" clock "Clock ports, traced to the first registers and clock gates"} {
    puts $channel "\n$title"
    puts $channel [format "%-24s %6s %6s  %s" port cells ends "output-to-output arcs"]
    foreach row $rows($class) {
        puts $channel $row
    }
}
set count [llength $inputs]
if {[llength $failed]} {
    set verdict "check_input_cones: FAIL [llength $failed] of $count ports: [join $failed]"
} else {
    set verdict "check_input_cones: PASS $count ports"
}
puts $channel "\n$verdict"
close $channel
puts $verdict
if {[llength $failed]} {
    exit 1
}
