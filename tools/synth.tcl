#==============================================================================
# synth.tcl: gatesyn synthesis of nemours_bc at SS
#==============================================================================
# Arguments: top, result folder, SDC, then the RTL files
lassign $argv top result_dir sdc_file
set rtl_files [lrange $argv 3 end]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

set_thread_count 4

#------------------------------------------------------------------------------
# Libraries: RVT first (units and first choice), LVT and SLVT, SRAMs last
#------------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram7_64x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef

# Flip-flops only where a scan twin exists (DFFHQN to SDFH); scan cells come
# in at the scan swap, and clock gates and reset flops only where instantiated.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*}

#------------------------------------------------------------------------------
# Design rules
#------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The scan twins that replace the flip-flops after synthesis, and the chain
# loads on their outputs, cost each path some 20 to 60 ps: leave 5% for them
set_layout_estimate -figures {derate 0.05}

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates are kept as instantiated, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# Reset synchronizers keep their form, so that the scan bypass stays one
# cell, which case analysis can close, and the raw reset reaches no other logic
set reset_syncs {}
foreach stage [get_cells -hierarchical -filter "ref_name == DFFASRHQNx1_ASAP7_75t_R" *] {
    set name [get_full_name $stage]
    lappend reset_syncs [string range $name 0 [expr {[string last . $name] - 1}]]
}
set_dont_touch [get_cells [lsort -unique $reset_syncs]]

#------------------------------------------------------------------------------
# Synthesis and results
#------------------------------------------------------------------------------
synthesize -stages $result_dir/1_synth_stages

write_netlist $result_dir/1_synth.v
write_reference -findings $result_dir/1_synth_ref.findings $result_dir/1_synth_ref.v

report_results                > $result_dir/1_synth_results.rpt
report_estimate -path_count 4 > $result_dir/1_synth_estimate.rpt
report_cell_usage             > $result_dir/1_synth_cells.rpt
