#==============================================================================
# model_arc_probe.tcl: output-to-output arcs in the written timing model
#==============================================================================
# CORNER (ss or ff) is loaded alone with the model's own constraints (SDC),
# as in the session that writes the views.
source flow/settings.tcl

set corner $::env(CORNER)
set out    $::env(OUT)

set_thread_count $late_thread_count
foreach lib [expr {$corner eq "ff" ? $fast_libs : $slow_libs}] {
    read_liberty $lib
}
read_db $result_dir/final.odb
read_spef $result_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

#------------------------------------------------------------------------------
# Cells with arcs between outputs
#------------------------------------------------------------------------------
set arcs {}
foreach lib_cell [get_lib_cells */*] {
    set outputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]
    if {[llength $outputs] < 2} continue
    set cells [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"]
    if {![llength $cells]} continue
    set sample [get_full_name [lindex $cells 0]]
    foreach from $outputs {
        foreach to $outputs {
            set from_name [get_name $from]
            set to_name   [get_name $to]
            if {$from_name eq $to_name} continue
            if {[llength [get_timing_edges -from [get_pins $sample/$from_name] -to [get_pins $sample/$to_name]]]} {
                lappend arcs [list $cells $from_name $to_name]
                puts "model_arc_probe: [get_name $lib_cell] $from_name to $to_name, [llength $cells] instances"
            }
        }
    }
}
if {![llength $arcs]} {
    error "model_arc_probe: no cell in the design has an arc between outputs"
}

#------------------------------------------------------------------------------
# Input slack with and without them
#------------------------------------------------------------------------------
proc input_slack {} {
    set slack {}
    foreach port [all_inputs] {
        set row {}
        foreach check {max min} {
            set paths [find_timing_paths -path_delay $check -from $port]
            lappend row [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        dict set slack [get_full_name $port] $row
    }
    return $slack
}

set timed [input_slack]
foreach arc $arcs {
    lassign $arc cells from to
    set_disable_timing -from $from -to $to $cells
}
set disabled [input_slack]

set channel [open $out w]
dict for {port row} $timed {
    puts $channel [join [concat $port $row [dict get $disabled $port]] "\t"]
}
close $channel

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $::env(MODEL_OUT)
