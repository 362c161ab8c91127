#==============================================================================
# path_report.tcl: worst paths by class, and cells added after synthesis
#==============================================================================
source flow/settings.tcl

set section $::env(SECTION)
set out     [open $::env(OUT) w]

proc emit {text} {
    global out
    puts $text
    puts $out $text
}

proc fail {text} {
    global out
    emit "path_report: FAIL $text"
    close $out
    exit 1
}

proc thousands {number} {
    set text [format %d $number]
    while {[regsub {^([-+]?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

#==============================================================================
# Cells added after synthesis
#==============================================================================
# Every statement of the flat netlist must be a declaration or an instance,
# so that a line the parser does not know stops the count.
proc read_instances {path} {
    if {![file readable $path]} {
        fail "no netlist $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all -line {//.*$} $text {} text

    set instances {}
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {$statement eq "" || $statement eq "endmodule"} continue
        regsub {^endmodule\s+} $statement {} statement
        if {[regexp {^module\s} $statement]} {
            incr modules
            continue
        }
        if {[regexp {^(input|output|inout|wire|assign)\s} $statement]} continue
        if {![regexp {^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $statement -> master name]} {
            fail "unparsed statement in $path: [string range $statement 0 80]"
        }
        set name [string trimleft $name \\]
        if {[dict exists $instances $name]} {
            fail "instance $name twice in $path"
        }
        dict set instances $name $master
    }
    if {$modules != 1} {
        fail "$path holds $modules modules, not one flat module"
    }
    return $instances
}

# Function, drive and threshold of a kit cell (AO21x1_ASAP7_75t_SL). Repair
# sizes between the clock inverters and the plain ones, so both count as INV.
proc cell_parts {master} {
    if {[regexp {^([A-Z0-9]+?)x(\w+)_ASAP7_75t_(R|L|SL)$} $master -> function drive vt]} {
        if {$function eq "CKINVDC"} {
            set function INV
        }
        return [list $function $drive $vt]
    }
    return [list $master "" ""]
}

# First match wins. The name prefixes are those of the layout stages and of
# the repair and tree-building commands that they call.
set added_kinds {
    "hold buffers"              {^hold\d+$}                    buffer
    "setup repair buffers"      {^rebuffer\d+$}                buffer
    "setup repair inverters"    {^rebuffer\d+$}                inverter
    "logic rebuilt in repair"   {^remap\d+$}                   logic
    "slew repair buffers"       {^load_slew\d+$}               buffer
    "port buffers"              {^(input|output)\d+$}          buffer
    "clock trunk and branches"  {^clk_(trunk|branch)_\w+$}     repeater
    "clock tree buffers"        {^clkbuf_}                     repeater
    "SRAM clock buffers"        {\.u_ram_clk(buf|feed)$}       repeater
    "clock gate buffers"        {\.u_icg_clkbuf\d*$}           repeater
    "scan enable tree"          {^scan_en_tree_\d+_\d+$}       buffer
    "scan lockup latches"       {lockup}                       latch
    "spare cells"               {^spare_\d+_}                  spare
    "tie cells"                 {}                             tie
    "tap cells"                 {^TAP_TAPCELL_ROW_}            tap
    "end caps"                  {^PHY_EDGE_ROW_}               tap
    "fill and decap"            {^FILLER_}                     fill
}

proc master_fits {master family} {
    switch $family {
        buffer   { return [regexp {^(BUF|HB\d)} $master] }
        inverter { return [regexp {^(INV|CKINV)} $master] }
        repeater { return [regexp {^(BUF|HB\d|INV|CKINV)} $master] }
        logic    { return [expr {![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|TAP|FILL|DECAP|fakeram)} $master]}] }
        latch    { return [regexp {^(DHL|DLL)} $master] }
        tie      { return [regexp {^TIE(HI|LO)} $master] }
        tap      { return [regexp {^TAPCELL} $master] }
        fill     { return [regexp {^(FILLER|DECAP)} $master] }
        spare    { return 1 }
    }
    return 0
}

proc added_kind {name master} {
    global added_kinds
    foreach {kind pattern family} $added_kinds {
        if {($pattern eq "" || [regexp $pattern $name]) && [master_fits $master $family]} {
            return $kind
        }
    }
    return other
}

proc removed_kind {master} {
    if {[regexp {^(BUF|HB\d)} $master]} {
        return "buffers removed in repair"
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return "inverters removed in repair"
    }
    if {[regexp {^TIE(HI|LO)} $master]} {
        return "tie cells without loads"
    }
    if {[master_fits $master logic]} {
        return "logic rebuilt in repair"
    }
    return other
}

if {$section eq "cells"} {
    set synth_path $::env(SYNTH_NETLIST)
    set final_path $::env(FINAL_NETLIST)
    set synthesized [read_instances $synth_path]
    set final       [read_instances $final_path]

    #--------------------------------------------------------------------------
    # Added and removed instances by kind
    #--------------------------------------------------------------------------
    set added   {}
    set removed {}
    set strays  {}
    dict for {name master} $final {
        if {[dict exists $synthesized $name]} continue
        set kind [added_kind $name $master]
        dict incr added $kind
        if {$kind eq "other"} {
            lappend strays "$name ($master)"
        }
    }
    dict for {name master} $synthesized {
        if {[dict exists $final $name]} continue
        set kind [removed_kind $master]
        dict incr removed $kind
        if {$kind eq "other"} {
            lappend strays "$name ($master) removed"
        }
    }

    #--------------------------------------------------------------------------
    # Cells kept under their name with another master
    #--------------------------------------------------------------------------
    set changed {}
    dict for {name master} $final {
        if {![dict exists $synthesized $name]} continue
        set before [dict get $synthesized $name]
        if {$before eq $master} continue
        lassign [cell_parts $before] function_before drive_before vt_before
        lassign [cell_parts $master] function drive vt
        if {[string match DFFHQN* $function_before] && [string match SDFH* $function]} {
            dict incr changed "flip-flops swapped to scan"
        } elseif {$function_before ne $function} {
            dict incr changed "other function"
            lappend strays "$name ($before to $master)"
        } elseif {$drive_before ne $drive && $vt_before ne $vt} {
            dict incr changed "resized and threshold swapped"
        } elseif {$drive_before ne $drive} {
            dict incr changed "resized"
        } else {
            dict incr changed "threshold swapped"
        }
    }

    #--------------------------------------------------------------------------
    # Excerpt
    #--------------------------------------------------------------------------
    emit "Cells added after synthesis, [file tail $synth_path] against [file tail $final_path]"
    emit [format "  %-30s %10s" kind cells]
    set added_total 0
    foreach {kind pattern family} $added_kinds {
        set number [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
        emit [format "  %-30s %10s" $kind [thousands $number]]
        incr added_total $number
    }
    set number [expr {[dict exists $added other] ? [dict get $added other] : 0}]
    emit [format "  %-30s %10s" other [thousands $number]]
    incr added_total $number
    emit [format "  %-30s %10s" "added" [thousands $added_total]]

    set removed_total 0
    foreach kind {"buffers removed in repair" "inverters removed in repair" "logic rebuilt in repair" \
                  "tie cells without loads" other} {
        set number [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : 0}]
        emit [format "  %-30s %10s" $kind [thousands [expr {-$number}]]]
        incr removed_total $number
    }
    set net [expr {$added_total - $removed_total}]
    set difference [expr {[dict size $final] - [dict size $synthesized]}]
    emit [format "  %-30s %10s" "added less removed" [thousands $net]]
    emit [format "  %-30s %10s" "synthesized" [thousands [dict size $synthesized]]]
    emit [format "  %-30s %10s" "final" [thousands [dict size $final]]]
    emit [format "  %-30s %10s" "final minus synthesized" [thousands $difference]]

    emit "Cells kept under their synthesized name with another master"
    foreach kind {"flip-flops swapped to scan" "resized" "threshold swapped" "resized and threshold swapped" \
                  "other function"} {
        set number [expr {[dict exists $changed $kind] ? [dict get $changed $kind] : 0}]
        emit [format "  %-30s %10s" $kind [thousands $number]]
    }

    foreach stray $strays {
        emit "  of no kind: $stray"
    }
    if {$net != $difference} {
        fail "cells: the kinds add up to [thousands $net], not [thousands $difference]"
    }
    if {[llength $strays]} {
        fail "cells: [llength $strays] cells of no kind"
    }
    emit "path_report: cells PASS, every added and removed cell has a kind"
    close $out
    exit 0
}

#==============================================================================
# Timing of one mode at one corner
#==============================================================================
set mode $::env(MODE)
switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc constraints/nemours_bc_shift.sdc }
    default { fail "no mode $mode" }
}
switch $section {
    setup   { set corner slow }
    hold    { set corner fast }
    default { fail "no section $section" }
}
foreach path [list $::env(DB) $::env(SPEF) $sdc] {
    if {![file readable $path]} {
        fail "no file $path"
    }
}

set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Path classes
#------------------------------------------------------------------------------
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
    return "other [lindex [split $end_owner .] 0]"
}

proc path_line {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    return [format "  %8.1f  %-22s %s -> %s" [get_property $path slack] [path_class $path] $start $end]
}

set corner_name [expr {$corner eq "fast" ? "FF" : "SS"}]

#------------------------------------------------------------------------------
# Five worst setup paths
#------------------------------------------------------------------------------
if {$section eq "setup"} {
    set paths [lrange [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4]
    if {[llength $paths] < 5} {
        fail "setup $mode: [llength $paths] paths found, not five"
    }
    emit "Setup at $corner_name, $mode mode, five worst paths (slack in ps)"
    emit [format "  %8s  %-22s %s" slack class "startpoint -> endpoint"]
    foreach path $paths {
        emit [path_line $path]
    }
    emit "path_report: setup $mode PASS"
    close $out
    exit 0
}

#------------------------------------------------------------------------------
# Ten worst hold endpoints
#------------------------------------------------------------------------------
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < 10} {
    fail "hold $mode: [llength $paths] endpoints found"
}
emit "Hold at $corner_name, $mode mode, ten worst endpoints (slack in ps)"
emit [format "  %8s  %-22s %s" slack class "startpoint -> endpoint"]
foreach path [lrange $paths 0 9] {
    emit [path_line $path]
}

#------------------------------------------------------------------------------
# Five worst hold endpoints of the port class
#------------------------------------------------------------------------------
# The sample stream's inputs end at the register slice, the APB inputs at
# the register file, so the port class is listed apart with its endpoints.
set port_paths {}
foreach path $paths {
    if {[path_class $path] eq "port"} {
        lappend port_paths $path
        if {[llength $port_paths] == 5} break
    }
}
if {[llength $port_paths] < 5} {
    fail "hold $mode: [llength $port_paths] port endpoints found, not five"
}
emit "Hold at $corner_name, $mode mode, five worst port endpoints (slack in ps)"
emit [format "  %8s  %-22s %s" slack class "startpoint -> endpoint"]
foreach path $port_paths {
    emit [path_line $path]
}

#------------------------------------------------------------------------------
# Worst hold slack by class
#------------------------------------------------------------------------------
# Each endpoint counts once, in the class of its worst path
set margin 20.0
set slacks {}
foreach path $paths {
    dict lappend slacks [path_class $path] [get_property $path slack]
}
set rows {}
dict for {class values} $slacks {
    set worst [tcl::mathfunc::min {*}$values]
    set near 0
    foreach value $values {
        if {$value <= $worst + $margin} {
            incr near
        }
    }
    lappend rows [list $class $worst $near [llength $values]]
}
set rows [lsort -real -index 1 $rows]

emit "Hold at $corner_name, $mode mode, worst slack by class"
emit [format "  %-22s %10s %12s %10s" class "worst ps" "within [format %.0f $margin] ps" endpoints]
foreach row $rows {
    lassign $row class worst near total
    emit [format "  %-22s %10.1f %12s %10s" $class $worst [thousands $near] [thousands $total]]
}
lassign [lindex $rows 0] class worst near
emit [format "  hold margin at %s in %s mode set by %s, worst %.1f ps, %s endpoints within %.0f ps" \
          $corner_name $mode $class $worst [thousands $near] $margin]
emit "path_report: hold $mode PASS, [thousands [llength $paths]] endpoints"
close $out
