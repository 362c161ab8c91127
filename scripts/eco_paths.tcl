#==============================================================================
# eco_paths.tcl: worst paths through the spare cells in use
#==============================================================================
source flow/settings.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    [open $::env(OUT) w]
set stem   [file rootname $::env(OUT)]

proc emit {text} {
    global out
    puts $text
    puts $out $text
}

proc fail {text} {
    global out
    emit "eco_paths: FAIL $text"
    close $out
    exit 1
}

switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc constraints/nemours_bc_shift.sdc }
    default { fail "no mode $mode" }
}
switch $corner {
    slow    { set check setup; set delay max; set libs $slow_libs }
    fast    { set check hold;  set delay min; set libs $fast_libs }
    default { fail "no corner $corner" }
}
foreach path [list $::env(DB) $::env(SPEF) $sdc] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

#------------------------------------------------------------------------------
# Layout and corner
#------------------------------------------------------------------------------
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(DB)

#------------------------------------------------------------------------------
# Spare outputs in use
#------------------------------------------------------------------------------
# A spare is in use when an output drives a net other than its island's tie
# net and that net has a load.
set used {}
set used_lines {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_\d+_} $name]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp {^spare_\d+_tie_lo$} [$net getName]]} continue
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads < 1} continue
        set pin_name [[$iterm getMTerm] getName]
        lappend used [get_pins $name/$pin_name]
        lappend used_lines [format "%-24s %-4s %-12s %s" $name $pin_name [$net getName] $loads]
    }
}
if {![llength $used]} {
    fail "no spare output in use in $::env(DB)"
}
set channel [open $stem.used w]
puts $channel [join $used_lines "\n"]
close $channel

#------------------------------------------------------------------------------
# Timing
#------------------------------------------------------------------------------
read_spef $::env(SPEF)

# A SPEF of another layout still times, with the patch nets left bare
report_parasitic_annotation -report_unannotated > $stem.annotation
set channel [open $stem.annotation]
set bare {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} [read $channel]] {
    lappend bare $name
}
close $channel
foreach pin $used {
    if {[get_full_name $pin] in $bare} {
        fail "$mode $corner: [get_full_name $pin] has no parasitics in $::env(SPEF)"
    }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set corner_name [expr {$corner eq "fast" ? "FF" : "SS"}]
emit "Worst $check paths through the [llength $used] spare outputs in use, $corner_name, $mode mode (ps)"
report_checks -path_delay $delay -through $used -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $stem.rpt

# The report above gives five paths in each path group; the table below
# gives the five worst endpoints over all groups.
set paths {}
set endpoints {}
foreach path [find_timing_paths -path_delay $delay -through $used -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$endpoint in $endpoints} continue
    lappend endpoints $endpoint
    lappend paths $path
    if {[llength $paths] == 5} break
}
if {![llength $paths]} {
    fail "$mode $corner $check: no constrained path through the spares in use"
}

proc spares_on {path} {
    set spares {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_full_name [get_property $pin instance]]
        if {[regexp {^spare_\d+_} $inst] && $inst ni $spares} {
            lappend spares $inst
        }
    }
    return $spares
}

emit [format "  %8s  %-44s %s" slack endpoint "spares on the path"]
foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$mode $corner $check: no slack at [get_full_name [get_property $path endpoint]]"
    }
    emit [format "  %8.1f  %-44s %s" $slack [get_full_name [get_property $path endpoint]] [join [spares_on $path] ", "]]
}

#------------------------------------------------------------------------------
# Worst slack by spare
#------------------------------------------------------------------------------
# A spare output with no constrained path is listed, since a patch gate
# outside every constraint would go unchecked.
emit "Worst $check slack through each spare output in use"
set untimed 0
foreach pin $used {
    set through [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $through]} {
        emit [format "  %-28s %8s" [get_full_name $pin] "no path"]
        incr untimed
        continue
    }
    emit [format "  %-28s %8.1f" [get_full_name $pin] [get_property [lindex $through 0] slack]]
}

set worst [lindex $paths 0]
emit [format "eco_paths: %s %s %s worst %.1f ps at %s through %s" $mode $corner $check [get_property $worst slack] \
          [get_full_name [get_property $worst endpoint]] [join [spares_on $worst] ,]]
if {$untimed} {
    emit "eco_paths: $untimed spare outputs in use have no constrained path"
}
close $out
