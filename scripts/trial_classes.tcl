#==============================================================================
# trial_classes.tcl: endpoint slack by path class, or vectorless power
#==============================================================================
source flow/settings.tcl

proc fail {text} {
    puts "trial_classes: FAIL $text"
    exit 1
}

foreach name {DB SPEF MODE CORNER OUT} {
    if {![info exists ::env($name)]} {
        fail "environment variable $name is not set"
    }
}
set db_path   $::env(DB)
set spef_path $::env(SPEF)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set out_path  $::env(OUT)

switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc constraints/nemours_bc_shift.sdc }
    default { fail "no mode $mode" }
}
# SPEF=placement times a placed database as its stage did, on estimated
# wires and ideal clocks
set placed [expr {$spef_path eq "placement"}]
foreach path [concat [list $db_path $sdc] [expr {$placed ? {} : [list $spef_path]}]] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

#------------------------------------------------------------------------------
# Views of one corner
#------------------------------------------------------------------------------
# RVT first so that its units hold. The SRAMs have one view for all corners.
switch $corner {
    slow    { set libs $slow_libs; set flavour SS }
    fast    { set libs $fast_libs; set flavour FF }
    typical { set flavour TT }
    default { fail "no corner $corner" }
}
if {$corner eq "typical"} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
        }
    }
    lappend libs $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
}

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_db $db_path
if {$placed} {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} else {
    read_spef $spef_path
}

#------------------------------------------------------------------------------
# Annotation
#------------------------------------------------------------------------------
# Drivers without loads (unused full-adder carries) have no net in the SPEF;
# every driver with a load must be annotated in full.
if {!$placed} {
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
    if {$found(partial) > 0} {
        fail "$found(partial) drivers partly annotated, such as [lindex $listed(partial) 0]"
    }
    set loaded {}
    foreach name $listed(unannotated) {
        set object [get_ports -quiet $name]
        if {![llength $object]} {
            set object [get_pins $name]
        }
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net] || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded]} {
        fail "[llength $loaded] drivers with loads have no parasitics, such as [lindex $loaded 0]"
    }
}

#------------------------------------------------------------------------------
# Constraints
#------------------------------------------------------------------------------
# After the parasitics, because the port budgets count from the tree's mean
# arrival on these wires
if {$placed} {
    read_sdc $sdc
} else {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
set period [get_property [get_clocks clk] period]

set out [open $out_path w]
puts $out [format "trial_classes: %s, %s mode at %s, clk period %.1f ps, %s, %s" \
               [file tail $db_path] $mode $flavour $period [file tail $sdc] \
               [expr {$placed ? "estimated wires, ideal clocks" : "[file tail $spef_path], propagated clocks"}]]

#==============================================================================
# Vectorless power at TT
#==============================================================================
# Every input toggles 0.1 times a cycle with a duty of 0.5 and the timer
# carries the activity through the logic and registers. No workload is read.
if {$corner eq "typical"} {
    set_power_activity -input -activity 0.1 -duty 0.5
    set figures [sta::design_power [sta::cmd_corner]]
    if {[llength $figures] != 24} {
        fail "design_power gave [llength $figures] figures, not 24"
    }
    puts $out [format "  %-14s %10s %10s %10s %10s" group internal switching leakage total]
    foreach group {total sequential combinational clock macro pad} start {0 4 8 12 16 20} {
        lassign [lrange $figures $start [expr {$start + 3}]] internal switching leakage total
        puts $out [format "  %-14s %10.3f %10.3f %10.3f %10.3f" $group \
                       [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    }
    set total_mw [expr {[lindex $figures 3] * 1e3}]
    if {!($total_mw > 0.0)} {
        fail "total power $total_mw mW"
    }
    puts $out [format "trial_classes: power at TT %.2f mW, vectorless, input activity 0.1" $total_mw]
    close $out
    puts [format "trial_classes: %s power at TT %.2f mW" [file tail $db_path] $total_mw]
    exit 0
}

#==============================================================================
# Path classes
#==============================================================================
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
    return [get_full_name [get_property $pin instance]]
}

proc unit {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [owner $pin]
    if {[string first . $name] < 0} {
        return top
    }
    return [lindex [split $name .] 0]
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

# First match wins: scan, ports, SRAM pins, the accumulator registers, then
# the unit of the endpoint's register
set unit_classes {
    u_frontend  "front-end multiply"
    u_requant   "requantizer multiply"
    u_squeeze   "squeeze-excitation"
    u_decoder   "decoder"
}
proc path_class {path} {
    global acc_pattern unit_classes
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]

    if {[is_scan_port $start] || [is_scan_port $end] || [get_property $end name] in {SI SE}} {
        return "scan shift"
    }
    if {[get_property $start is_port] || [get_property $end is_port]} {
        return ports
    }
    if {[is_macro_pin $start] || [is_macro_pin $end]} {
        return SRAM
    }
    if {[string match $acc_pattern [owner $end]]} {
        return "accumulate loop"
    }
    set end_unit [unit $end]
    if {[dict exists $unit_classes $end_unit]} {
        return [dict get $unit_classes $end_unit]
    }
    return "other $end_unit"
}

#------------------------------------------------------------------------------
# Worst path of every endpoint
#------------------------------------------------------------------------------
set side  [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]

# An endpoint can head a path in more than one group; its worst path counts
set rows {}
foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $rows $end] && [lindex [dict get $rows $end] 0] <= $slack} continue
    dict set rows $end [list $slack $path]
}

#------------------------------------------------------------------------------
# Count against the timer's own endpoint list
#------------------------------------------------------------------------------
# The timer also lists the pins where it breaks a loop (the carry of each
# full adder), which end no path: a pin counts where it is a port or has a
# check of this side
set check_roles [expr {$side eq "max" ? {setup recovery} : {hold removal}}]
proc is_checked {pin} {
    global check_roles
    if {[get_property $pin is_port]} {
        return 1
    }
    set found 0
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] in $check_roles} {
            set found 1
            break
        }
    }
    $edges finish
    return $found
}
set property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set missing {}
set constrained 0
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20 || ![is_checked $pin]} continue
    incr constrained
    if {![dict exists $rows [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] constrained endpoints without a path, first [lindex $missing 0]"
}
if {[dict size $rows] < 1000} {
    fail "only [dict size $rows] endpoints"
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------
set classes {}
dict for {end row} $rows {
    lassign $row slack path
    dict lappend classes [path_class $path] [list $slack $path]
}
foreach required {"accumulate loop" SRAM ports "front-end multiply" "requantizer multiply" "squeeze-excitation" decoder} {
    if {![dict exists $classes $required]} {
        fail "no endpoint in the class $required"
    }
}

puts $out [format "  %-26s %9s %8s %10s %11s  %s" class endpoints failing "worst ps" "TNS ps" "failing by start unit"]
set total_failing 0
set total_tns 0.0
set worst_all ""
foreach class [lsort [dict keys $classes]] {
    set entries [lsort -real -index 0 [dict get $classes $class]]
    set worst [lindex $entries 0 0]
    set failing 0
    set tns 0.0
    set starts {}
    foreach entry $entries {
        lassign $entry slack path
        if {$slack >= 0.0} break
        incr failing
        set tns [expr {$tns + $slack}]
        dict incr starts [unit [get_property $path startpoint]]
    }
    set start_text [join [lmap {name count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {format "%s %d" $name $count}] ", "]
    puts $out [format "  %-26s %9d %8d %10.1f %11.1f  %s" $class [llength $entries] $failing $worst $tns $start_text]
    incr total_failing $failing
    set total_tns [expr {$total_tns + $tns}]
    if {$worst_all eq "" || $worst < $worst_all} {
        set worst_all $worst
    }
}
puts $out [format "  %-26s %9d %8d %10.1f %11.1f" "every endpoint" [dict size $rows] $total_failing $worst_all $total_tns]

#------------------------------------------------------------------------------
# Worst two paths of each class
#------------------------------------------------------------------------------
close $out
foreach class [lsort [dict keys $classes]] {
    set entries [lrange [lsort -real -index 0 [dict get $classes $class]] 0 1]
    foreach entry $entries {
        set channel [open $out_path a]
        puts $channel "\n=== $class [format %.1f [lindex $entry 0]] ps"
        close $channel
        set path [lindex $entry 1]
        report_checks -path_delay $side -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -fields {input_pins fanout capacitance slew} -digits 1 >> $out_path
    }
}

puts [format "trial_classes: %s %s %s at %s, %d endpoints, %d failing, worst %.1f ps, TNS %.1f ps" \
          [file tail $db_path] $mode $check $flavour [dict size $rows] $total_failing $worst_all $total_tns]
exit 0
