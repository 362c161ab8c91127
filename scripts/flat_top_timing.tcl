#==============================================================================
# flat_top_timing.tcl: block timing alone or flat in the trial top
#==============================================================================
# CORNER ff times hold and ss setup. With WRAPPER and TOP_SPEF the block is
# timed under the one-instance top, first with the top's nets cut to no wire
# and then with its wires, beside the block-alone report in ALONE.
source flow/settings.tcl

set corner $::env(CORNER)
set sdc    $::env(SDC)
set out    $::env(OUT)

proc fail {text} {
    puts "flat_top_timing: FAIL $text"
    exit 1
}

proc thousands {number} {
    set text [format %d $number]
    while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

switch $corner {
    ff      { set libs $fast_libs; set check min; set check_name hold }
    ss      { set libs $slow_libs; set check max; set check_name setup }
    default { fail "no corner $corner" }
}
set flat [info exists ::env(WRAPPER)]
set inputs [list $::env(NETLIST) $::env(SPEF) $sdc]
if {$flat} {
    lappend inputs $::env(WRAPPER) $::env(TOP_SPEF)
}
if {[info exists ::env(ALONE)]} {
    lappend inputs $::env(ALONE).endpoints
}
foreach path $inputs {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

#------------------------------------------------------------------------------
# Netlists and parasitics
#------------------------------------------------------------------------------
set_thread_count $thread_count
foreach lib $libs {
    read_liberty $lib
}
if {$flat} {
    read_verilog $::env(WRAPPER)
    read_verilog $::env(NETLIST)
    link_design ${design_name}_top
    set instances [get_cells *]
    if {[llength $instances] != 1} {
        fail "[llength $instances] instances in the top"
    }
    set instance [get_full_name $instances]
    set prefix   $instance/
    read_spef -path $instance $::env(SPEF)

    # Top nets as bare joins: one 1 mohm resistor from the port to each pin
    set channel [open $::env(TOP_SPEF)]
    set lines [split [read $channel] \n]
    close $channel
    set joins $out.no_wires.spef
    set channel [open $joins w]
    set inside 0
    foreach line $lines {
        if {[regexp {^\*D_NET (\S+) } $line -> net]} {
            set inside 1
            set section conn
            set ports {}
            set pins {}
            puts $channel "*D_NET $net 0"
        } elseif {!$inside} {
            puts $channel $line
        } elseif {$line in {*CAP *RES}} {
            set section skip
        } elseif {$line eq "*END"} {
            if {[llength $ports] != 1 || ![llength $pins]} {
                fail "top net $net with [llength $ports] ports and [llength $pins] pins"
            }
            puts $channel *RES
            set index 0
            foreach pin $pins {
                puts $channel "[incr index] [lindex $ports 0] $pin 0.001"
            }
            puts $channel *END
            set inside 0
        } elseif {$section eq "conn"} {
            puts $channel $line
            if {[regexp {^\*P (\S+) } $line -> name]} {
                lappend ports $name
            } elseif {[regexp {^\*I (\S+) } $line -> name]} {
                lappend pins $name
            }
        }
    }
    close $channel
    read_spef $joins
} else {
    read_verilog $::env(NETLIST)
    link_design $design_name
    set prefix ""
    read_spef $::env(SPEF)
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# The block's SDC reads the same at the top, whose ports carry the block's
# names, and its budgets count from a register inside the block.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Path classes
#------------------------------------------------------------------------------
# The classes of the run record, with the block's own names inside the top
proc local_name {name} {
    global prefix
    if {$prefix ne "" && [string first $prefix $name] == 0} {
        return [string range $name [string length $prefix] end]
    }
    return $name
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_name $clock]
}

proc owner {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [local_name [get_full_name [get_property $pin instance]]]
}

proc is_macro_pin {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    return [string match fakeram7_* [get_property [get_property $pin instance] ref_name]]
}

proc is_scan_port {pin} {
    return [expr {[get_property $pin is_port] && [regexp {^scan_(in|out|en|mode)} [get_full_name $pin]]}]
}

proc is_synchronizer {name} {
    return [regexp {(^|\.)u_\w+_sync\.|^u_(core|apb)_reset\.} $name]
}

proc path_class {path} {
    global acc_pattern
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set start_owner [owner $start]
    set end_owner   [owner $end]
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock   [clock_name [get_property $path endpoint_clock]]

    if {[is_scan_port $start] || [is_scan_port $end] || [get_property $end name] in {SI SE}} {
        return scan
    }
    if {($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock) || [is_synchronizer $end_owner]} {
        return crossing
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return port
    }
    if {[is_macro_pin $end]} {
        return "SRAM input"
    }
    if {[is_macro_pin $start]} {
        return "SRAM output"
    }
    if {[string match $acc_pattern $end_owner]} {
        return "accumulate loop"
    }
    if {[string match u_requant.* $start_owner] || [string match u_requant.* $end_owner]} {
        return requantizer
    }
    return "other units"
}

#------------------------------------------------------------------------------
# Worst path of every endpoint
#------------------------------------------------------------------------------
proc worst_paths {} {
    global check check_name
    set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        fail "no $check_name path"
    }
    set endpoints [dict create]
    foreach path $paths {
        set end [local_name [get_full_name [get_property $path endpoint]]]
        set slack [get_property $path slack]
        if {[dict exists $endpoints $end] && [lindex [dict get $endpoints $end] 0] <= $slack} continue
        set start [get_property $path startpoint]
        set scope [expr {[get_property $start is_port] || [get_property [get_property $path endpoint] is_port] ? "port" : "register"}]
        dict set endpoints $end [list $slack [path_class $path] $scope [local_name [get_full_name $start]]]
    }
    return $endpoints
}

proc write_endpoints {file endpoints} {
    set channel [open $file w]
    dict for {end row} $endpoints {
        lassign $row slack class scope start
        puts $channel [join [list $end [format %.3f $slack] $class $scope $start] \t]
    }
    close $channel
}

#------------------------------------------------------------------------------
# Top without its wires
#------------------------------------------------------------------------------
# The timer charges reconvergent inputs that switch together on another set
# of gates in the block's own netlist than under the one-instance top, which
# moved requantizer adders by -61 to +29 ps at SS. The top's wires are
# therefore judged against the same top with its nets as bare joins, where
# every port times as in the block alone.
if {$flat} {
    set unwired [worst_paths]
    write_endpoints $out.no_wires.endpoints $unwired
    read_spef $::env(TOP_SPEF)
}

#------------------------------------------------------------------------------
# Annotation
#------------------------------------------------------------------------------
# Drivers without loads (unused full-adder carries, repair leftovers) have no
# net in the SPEF. Every other driver must be annotated, and a net split
# between the top and the block must be joined from end to end.
set annotation_bound 10
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set section ""
set found(unannotated) -1
set found(partial) -1
set listed(unannotated) {}
set listed(partial) {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> number]} {
        set section unannotated
        set found($section) $number
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> number]} {
        set section partial
        set found($section) $number
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend listed($section) $name
    } else {
        fail "unparsed annotation line: $line"
    }
}
foreach section {unannotated partial} {
    if {$found($section) < 0 || $found($section) != [llength $listed($section)]} {
        fail "annotation report lists [llength $listed($section)] $section drivers of $found($section)"
    }
}

proc has_load {name} {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins $name]
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    return [expr {[llength $loads] + [llength $outputs] > 0}]
}

set loaded {}
foreach name $listed(unannotated) {
    if {[has_load $name]} {
        lappend loaded $name
    }
}
set annotation [format "%s drivers without parasitics, %s of them with a load, %s partly annotated" \
                    [thousands $found(unannotated)] [llength $loaded] [thousands $found(partial)]]

# Where the top SPEF lacks a net, the tool joins the block's part of it
# straight to the top's port and counts it annotated. Every net of the top is
# therefore looked up by name in the top SPEF.
set top_missing {}
if {$flat} {
    set channel [open $::env(TOP_SPEF)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 (PF|FF)$} $text -> unit]} {
        fail "no capacitance unit of 1 PF or 1 FF in $::env(TOP_SPEF)"
    }
    set scale [expr {$unit eq "PF" ? 1000.0 : 1.0}]
    set names [dict create]
    foreach {-> index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
        dict set names *$index [string map {\\ ""} $name]
    }
    set written [dict create]
    foreach {-> net cap} [regexp -all -inline -line {^\*D_NET (\S+) (\S+)$} $text] {
        if {[dict exists $names $net]} {
            set net [dict get $names $net]
        }
        dict set written $net [expr {$cap * $scale}]
    }
    set top_nets 0
    set caps {}
    foreach net [get_nets *] {
        set name [get_full_name $net]
        incr top_nets
        if {[dict exists $written $name]} {
            lappend caps [dict get $written $name]
        } else {
            lappend top_missing $name
        }
    }
    append annotation ", [expr {$top_nets - [llength $top_missing]}] of $top_nets top nets in the top SPEF"
}
puts "flat_top_timing: $annotation"
if {[llength $loaded] > $annotation_bound || $found(partial) > $annotation_bound || [llength $top_missing]} {
    foreach name [lrange [concat $loaded $listed(partial) $top_missing] 0 19] {
        puts "  $name"
    }
    fail "$annotation, more than $annotation_bound drivers or any top net left out"
}

# Top wire loads
set wires ""
if {$flat && [llength $caps]} {
    set wires [format "Top wires of %.1f to %.1f fF" [tcl::mathfunc::min {*}$caps] [tcl::mathfunc::max {*}$caps]]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set name [get_full_name $source]
            if {[dict exists $written $name]} {
                append wires [format ", %s %.1f fF" $name [dict get $written $name]]
            }
        }
    }
    puts "flat_top_timing: $wires"
}

# Endpoints of this session
set endpoints [worst_paths]
write_endpoints $out.endpoints $endpoints

#------------------------------------------------------------------------------
# Worst slack by class
#------------------------------------------------------------------------------
set class_order {"register to register" port scan crossing "SRAM input" "SRAM output"
                 "accumulate loop" requantizer "other units" "every endpoint"}

# Worst slack and endpoint count by class
proc class_worst {table} {
    set worst [dict create]
    dict for {end row} $table {
        lassign $row slack class scope
        set groups [list $class "every endpoint"]
        if {$scope eq "register"} {
            lappend groups "register to register"
        }
        foreach group $groups {
            if {[dict exists $worst $group]} {
                lassign [dict get $worst $group] least count
                dict set worst $group [list [expr {min($least, $slack)}] [incr count]]
            } else {
                dict set worst $group [list $slack 1]
            }
        }
    }
    return $worst
}

set corner_name [string toupper $corner]
set crpr [expr {$::sta_crpr_enabled ? "CRPR on" : "CRPR off"}]
set title "$corner_name $check_name, [file tail $sdc], $crpr, slack in ps"
set report [open $out w]

if {![info exists ::env(ALONE)]} {
    set worst [class_worst $endpoints]
    puts $report "Block alone, worst $title"
    puts $report [format "  %-22s %10s %10s" class worst endpoints]
    foreach class $class_order {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] least count
        puts $report [format "  %-22s %10.2f %10s" $class $least [thousands $count]]
    }
    puts $report "flat_top_timing: DONE block alone, $annotation, [thousands [dict size $endpoints]] endpoints"
    close $report
    exit 0
}

#------------------------------------------------------------------------------
# Against the block alone
#------------------------------------------------------------------------------
set alone [dict create]
set channel [open $::env(ALONE).endpoints]
foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 1]]} {
        fail "unparsed line in $::env(ALONE).endpoints: $line"
    }
    dict set alone [lindex $fields 0] [lrange $fields 1 end]
}
close $channel

set missing {}
dict for {end row} $alone {
    if {![dict exists $endpoints $end] || ![dict exists $unwired $end]} {
        lappend missing "$end (top)"
    }
}
dict for {end row} $endpoints {
    if {![dict exists $alone $end] || ![dict exists $unwired $end]} {
        lappend missing "$end (block alone or top without wires)"
    }
}
if {[llength $missing]} {
    fail "[llength $missing] endpoints timed on one side only, first [lindex $missing 0]"
}

# Each endpoint stays in the class of its worst path in the block alone, so
# that every column covers the same endpoints
proc kept_classes {table} {
    global alone
    set kept [dict create]
    dict for {end row} $table {
        dict set kept $end [list [lindex $row 0] {*}[lrange [dict get $alone $end] 1 2]]
    }
    return $kept
}

set alone_worst   [class_worst $alone]
set unwired_worst [class_worst [kept_classes $unwired]]
set flat_worst    [class_worst [kept_classes $endpoints]]
puts $report "Flat in the trial top against the same top without its wires, worst $title"
puts $report [format "  %-22s %12s %12s %12s %11s %10s" class "block alone" "no wires" "flat in top" difference endpoints]
foreach class $class_order {
    if {![dict exists $alone_worst $class]} continue
    lassign [dict get $alone_worst $class] own count
    set before [lindex [dict get $unwired_worst $class] 0]
    set after  [lindex [dict get $flat_worst $class] 0]
    puts $report [format "  %-22s %12.2f %12.2f %12.2f %+11.2f %10s" $class $own $before $after \
                      [expr {$after - $before}] [thousands $count]]
}
if {$wires ne ""} {
    puts $report $wires
}

# Change of every endpoint between two readings
proc report_changes {report title from to} {
    global alone
    set changes {}
    set reclassed 0
    dict for {end row} $to {
        set before [dict get $from $end]
        lappend changes [list [expr {[lindex $row 0] - [lindex $before 0]}] $end]
        if {[lindex $row 1] ne [lindex $before 1]} {
            incr reclassed
        }
    }
    set changes [lsort -real -index 0 $changes]
    set near_bound 30.0
    set near {}
    set worse 0
    set better 0
    set total 0.0
    foreach change $changes {
        lassign $change value end
        set total [expr {$total + $value}]
        if {$value < -1.0} {
            incr worse
        } elseif {$value > 1.0} {
            incr better
        }
        if {[lindex [dict get $alone $end] 0] < $near_bound} {
            lappend near $change
        }
    }
    lassign [lindex $changes 0] least least_end
    lassign [lindex $changes end] most most_end
    puts $report "Change of each endpoint's slack, $title, in ps"
    puts $report [format "  least %+.2f at %s" $least $least_end]
    puts $report [format "  most  %+.2f at %s" $most $most_end]
    puts $report [format "  mean  %+.3f, %s endpoints worse by more than 1 ps, %s better by more than 1 ps, %s in another class" \
                      [expr {$total / [llength $changes]}] [thousands $worse] [thousands $better] [thousands $reclassed]]
    if {[llength $near]} {
        lassign [lindex $near 0] value end
        puts $report [format "  least %+.2f at %s, of the %s endpoints below %.0f ps in the block alone" \
                          $value $end [thousands [llength $near]] $near_bound]
    }
}

report_changes $report "flat in top less no wires" $unwired $endpoints
report_changes $report "no wires less block alone" $alone $unwired

set ranked {}
dict for {end row} $alone {
    lappend ranked [list [lindex $row 0] $end]
}
puts $report "Twenty worst endpoints of the block alone, in ps"
puts $report [format "  %11s %11s %11s %10s  %-16s %s" "block alone" "no wires" "flat in top" difference class endpoint]
foreach item [lrange [lsort -real -index 0 $ranked] 0 19] {
    lassign $item own end
    set before [lindex [dict get $unwired $end] 0]
    set after  [lindex [dict get $endpoints $end] 0]
    puts $report [format "  %11.2f %11.2f %11.2f %+10.2f  %-16s %s" $own $before $after [expr {$after - $before}] \
                      [lindex [dict get $alone $end] 1] $end]
}
puts $report "flat_top_timing: DONE flat in top, $annotation, [thousands [dict size $endpoints]] endpoints"
close $report
