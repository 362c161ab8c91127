#==============================================================================
# detail_place.tcl: port buffers, repair, legal placement and timing
#==============================================================================
source flow/settings.tcl
read_stage 6_stitch

estimate_parasitics -placement
buffer_ports
repair_design

# The chains load every flip-flop output; sizing and buffering win that back
repair_timing -setup -skip_remap
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_stage 7_dplace

#------------------------------------------------------------------------------
# Worst paths by class
#------------------------------------------------------------------------------
set block  [ord::get_db_block]
set report $result_dir/7_dplace_paths.rpt
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

proc report_class {title args} {
    global report
    set channel [open $report a]
    puts $channel "\n=== $title"
    close $channel
    report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 {*}$args >> $report
}

close [open $report w]
report_tns >> $report
report_wns >> $report
report_class "accumulate loop" -to [get_cells -quiet $acc_pattern]
report_class "SRAM reads" -from [get_cells $macros]
report_class "SRAM addresses and data" -to [get_cells $macros]
report_class "inputs" -from [all_inputs]
report_class "outputs" -to [all_outputs]
report_class "clk to pclk" -from [get_clocks clk] -to [get_clocks pclk]
report_class "pclk to clk" -from [get_clocks pclk] -to [get_clocks clk]
report_class "worst"
