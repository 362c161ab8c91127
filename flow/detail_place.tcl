#==============================================================================
# detail_place.tcl: port buffers, repair, legal placement and timing
#==============================================================================
source flow/settings.tcl
read_stage 6_stitch

estimate_parasitics -placement
buffer_ports

# Each port meets its logic through one buffer. Repair later took a port's
# only buffer away and joined its loads to the port, so every port net is
# now held as it is, and hold buffers go behind the port buffer.
set block [ord::get_db_block]
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [get_clocks -quiet [$bterm getName]]]} continue
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    # Unread inputs and tied outputs have nothing to hold, and the test
    # enables, held by case analysis, get no port buffer
    if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match TIE* [lindex $cells 0]])} continue
    if {[$bterm getName] in {scan_en scan_mode}} continue
    if {[llength $cells] != 1 || ![string match BUF* [lindex $cells 0]]} {
        error "detail_place: port [$bterm getName] meets [join $cells {, }], not one buffer"
    }
    lappend port_nets [$net getName]
}
set_dont_touch [get_nets $port_nets]
puts "detail_place: [llength $port_nets] port nets held, each with one buffer"

repair_design

# The chains load every flip-flop output; sizing and buffering win that back
repair_timing -setup -skip_remap
detailed_placement

# The spare islands stay where they are legalized now, through the tree,
# its repairs and routing
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares
    }
}
puts "detail_place: $spares spare cells fixed"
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
