#==============================================================================
# final.tcl: an ECO's layout, parasitics and timing
#==============================================================================
source flow/settings.tcl
set eco_dir $result_dir

read_corner_views
read_db $eco_dir/3_fill.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

drt::check_drc -output_file $eco_dir/final_drc.rpt
set channel [open $eco_dir/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "final: router check, $markers markers"
if {$markers > 0} {
    error "final: the router's check lists $markers markers in $eco_dir/final_drc.rpt"
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/final.spef
read_spef -corner slow $eco_dir/final.spef
read_spef -corner fast $eco_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set path [find_timing_paths -path_delay max -to [get_cells $acc_pattern]]
puts [format "final: setup %.1f ps, hold %.1f ps, accumulate loop %.1f ps" \
          [sta::worst_slack -max] [sta::worst_slack -min] [get_property $path slack]]

# Paths through the patch
set used {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match spare_*_tie_lo [[$iterm getNet] getName]]} {
            lappend used [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set report $eco_dir/final_patch_paths.rpt
close [open $report w]
if {[llength $used]} {
    report_checks -path_delay max -through $used -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
    report_checks -path_delay min -through $used -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
}
report_stage_paths final
puts "final: [llength $used] spare outputs in use"
