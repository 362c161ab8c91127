#==============================================================================
# views.tcl: abstract, netlist, parasitics and timing models
#==============================================================================
# VIEWS names the folder; with VIEW_CORNER (ss or ff) only that corner's
# timing model and budget arrival are written, in a session with that corner
# alone, for VIEW_MODE (func, the default, or shift).
source flow/settings.tcl
set views $::env(VIEWS)

set_thread_count $late_thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

#------------------------------------------------------------------------------
# Timing model of one corner
#------------------------------------------------------------------------------
# The model's SDC has no driving cells: one on the clock port would be
# counted into every arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set mode   func
    if {[info exists ::env(VIEW_MODE)]} {
        set mode $::env(VIEW_MODE)
    }
    set view [expr {$mode eq "func" ? $design_name : "${design_name}_$mode"}]
    foreach lib [expr {$corner eq "ff" ? $fast_libs : $slow_libs}] {
        read_liberty $lib
    }
    read_db $result_dir/final.odb
    read_spef $result_dir/final.spef
    set ::clock_tree_built 1
    read_sdc [expr {$mode eq "func" ? "$views/${design_name}_model.sdc" : "$views/${design_name}_model_$mode.sdc"}]
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${view}_$corner -cell_name $design_name $views/${view}_$corner.lib

    # The port budgets count from the clock arrival at the register nearest
    # the mean, which the model cannot carry, so it is written beside it. It
    # is taken with the budget's driving cells, which are set only now.
    set channel [open $views/${design_name}_$mode.sdc]
    foreach line [split [read $channel] \n] {
        if {[string match set_driving_cell* $line]} {
            eval $line
        }
    }
    close $channel
    set channel [open $views/${view}_${corner}_arrival.tcl w]
    foreach clock [all_clocks] {
        set name  [get_name $clock]
        set words [at_mean_arrival $name]
        if {[llength $words] != 4} {
            error "views: no register to count the budgets of $name from"
        }
        set pin [lindex $words 3]
        puts $channel "# $name: [get_full_name $pin]"
        puts $channel [format "set budget_arrival(%s) {%.3f %.3f}" $name \
                           [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    close $channel
    exit
}

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $result_dir/final.odb

#------------------------------------------------------------------------------
# Netlist and parasitics
#------------------------------------------------------------------------------
write_verilog -remove_cells [concat $fill_cells $tap_cell] $views/$design_name.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/$design_name.spef

#------------------------------------------------------------------------------
# Abstract with the L outline
#------------------------------------------------------------------------------
# The notch's own obstructions keep the router out of it; they belong to no
# shape of the block and are left out of the abstract.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch_x [expr {double([$box xMin]) / $dbu}]
        set notch_y [expr {double([$box yMin]) / $dbu}]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
set lef $views/$design_name.lef
write_abstract_lef $lef

# Exact shapes, for the windows that abstract_pins.py opens around the pins
write_abstract_lef -bloat_factor 0 $views/${design_name}_exact.lef

# Obstructions on routing layers only, and the L on the OVERLAP layer, which
# the kit's technology LEF carries only as a comment. The outline comes last,
# because a reader without that layer drops the rest of the section after it.
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set lines {}
set keep 1
set in_obs 0
set channel [open $lef]
foreach line [split [read $channel] \n] {
    if {$line eq "  OBS"} {
        set in_obs 1
    }
    if {$in_obs && [regexp {^    LAYER (\S+) ;} $line -> name]} {
        set layer [[ord::get_db_tech] findLayer $name]
        set keep [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING"}]
    }
    if {$in_obs && $line eq "  END"} {
        lappend lines "    LAYER OVERLAP ;"
        lappend lines [format "     RECT  0 0 %.3f %.3f ;" $die_x $notch_y]
        lappend lines [format "     RECT  0 %.3f %.3f %.3f ;" $notch_y $notch_x $die_y]
        set in_obs 0
        set keep 1
    }
    if {$keep} {
        lappend lines $line
    }
}
close $channel
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
