#==============================================================================
# lane_slack.tcl: accumulate-loop setup slack of each lane
#==============================================================================
source flow/settings.tcl

set corner $::env(CORNER)
set least  25.0
if {[info exists ::env(LANE_SLACK_LEAST)]} {
    set least $::env(LANE_SLACK_LEAST)
}
set lane_count 32
set acc_width  24

#------------------------------------------------------------------------------
# Layout and corner
#------------------------------------------------------------------------------
set threads $late_thread_count
if {[info exists ::env(LANE_THREADS)]} {
    set threads $::env(LANE_THREADS)
}
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $::env(DB)

# Without SPEF the parasitics are extracted from DB into a file beside it
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
} else {
    set spef [file rootname $::env(DB)]_lanes.spef
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Loop registers by lane
#------------------------------------------------------------------------------
# The loop starts at ACC, P, the bias register and the bias-load select, and
# ends at the D pins of ACC. Synthesis may add a suffix to a register's name.
set loop_kinds {acc product bias first}
set registers {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {g_lane\[(\d+)\]\.u_lane\.(acc|product|bias|first)(\[\d+\])?(\$\S*)?$} $name -> lane kind]} {
        dict lappend registers "$lane $kind" $cell
    }
}

proc worst_path {args} {
    set paths [find_timing_paths -path_delay max -sort_by_slack {*}$args]
    return [lindex $paths 0]
}

proc start_name {path} {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [get_property $pin instance]]
}

proc start_class {path loop_cells} {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} {
        if {[string match scan_* [get_full_name $pin]]} {
            return "scan port"
        }
        return port
    }
    if {[get_full_name [get_property $pin instance]] in $loop_cells} {
        return "loop register"
    }
    return "other register"
}

#------------------------------------------------------------------------------
# Loop slack and other paths into ACC
#------------------------------------------------------------------------------
# Only the D pins of ACC close the loop. Shift paths reach its SI pins from
# the scan ports and from registers of any unit, and are timed in func mode
# although scan_en is held at 0, because the scan flop's setup check at SI
# has no condition on SE. These and any other path into ACC are listed
# without the bar, since sign-off's setup judges them.
set faults {}
puts [format "%-7s %-5s %8s %10s  %-14s  %s" lane kind "acc regs" "slack ps" "start class" "start -> end"]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set loop_cells {}
    set missing {}
    foreach kind $loop_kinds {
        if {[dict exists $registers "$lane $kind"]} {
            lappend loop_cells {*}[dict get $registers "$lane $kind"]
        } else {
            lappend missing $kind
        }
    }
    if {[llength $missing]} {
        puts [format "lane %2d %-5s %8s %10s" $lane loop - missing]
        lappend faults "lane $lane has no [join $missing {, }] register"
        continue
    }
    set acc_cells [dict get $registers "$lane acc"]
    if {[llength $acc_cells] != $acc_width} {
        lappend faults "lane $lane has [llength $acc_cells] accumulator bits"
    }

    set d_pins [get_pins -of_objects $acc_cells -filter "lib_pin_name == D"]
    set path [worst_path -from $loop_cells -to $d_pins]
    if {$path eq ""} {
        puts [format "lane %2d %-5s %8d %10s" $lane loop [llength $acc_cells] missing]
        lappend faults "lane $lane has no loop path"
        continue
    }
    set slack [get_property $path slack]
    puts [format "lane %2d %-5s %8d %10.1f  %-14s  %s -> %s" $lane loop [llength $acc_cells] $slack \
              "loop register" [start_name $path] [get_full_name [get_property $path endpoint]]]
    if {$slack < $least} {
        lappend faults [format "lane %d has %.1f ps" $lane $slack]
    }

    # Other paths: into D from outside the loop, and into the scan pins
    set loop_names [lmap cell $loop_cells {get_full_name $cell}]
    set outside {}
    foreach start [get_fanin -to $d_pins -startpoints_only] {
        if {[get_property $start is_port] || [get_full_name [get_property $start instance]] ni $loop_names} {
            lappend outside $start
        }
    }
    set others {}
    if {[llength $outside]} {
        lappend others [worst_path -from $outside -to $d_pins]
    }
    foreach pin_name {SI SE} {
        set pins [get_pins -quiet -of_objects $acc_cells -filter "lib_pin_name == $pin_name"]
        if {[llength $pins]} {
            lappend others [worst_path -to $pins]
        }
    }
    set other ""
    foreach candidate $others {
        if {$candidate ne "" && ($other eq "" || [get_property $candidate slack] < [get_property $other slack])} {
            set other $candidate
        }
    }
    if {$other eq ""} {
        puts [format "lane %2d %-5s %8d %10s" $lane other [llength $acc_cells] none]
        continue
    }
    puts [format "lane %2d %-5s %8d %10.1f  %-14s  %s -> %s" $lane other [llength $acc_cells] \
              [get_property $other slack] [start_class $other $loop_names] [start_name $other] \
              [get_full_name [get_property $other endpoint]]]
}
set lanes [lsort -unique [lmap key [dict keys $registers] {lindex $key 0}]]
if {[llength $lanes] != $lane_count} {
    lappend faults "[llength $lanes] lanes found"
}

if {[llength $faults]} {
    puts "lane_slack: FAIL at $corner, loop under $least ps or missing: [join $faults {; }]"
    exit 1
}
puts "lane_slack: PASS at $corner, every lane's loop at $least ps or more"
