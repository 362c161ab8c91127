#==============================================================================
# settings.tcl: layout settings of nemours_bc by stage
#==============================================================================

#------------------------------------------------------------------------------
# Design and views
#------------------------------------------------------------------------------
set design_name  nemours_bc
set result_dir   build/nemours_bc
if {[info exists ::env(RESULT_DIR)]} {
    set result_dir $::env(RESULT_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set func_sdc     constraints/nemours_bc_func.sdc
if {[info exists ::env(FUNC_SDC)]} {
    set func_sdc $::env(FUNC_SDC)
}
set thread_count 4

set tech_lef   $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef \
                     $platform_dir/lef/fakeram7_64x256.lef]

# Slow corner, RVT first so that its units hold; SRAM views last
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------
set site_name          asap7sc7p5t
set core_utilization   53.0
set placed_utilization_max 65.0
set outline_aspect     [expr {260.0 / 330.0}]
set notch_width_share  0.45
set notch_height_share 0.50
set macro_halo         2.0
set pin_channel        20.0
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25.0
set hor_pin_layer      M4
set ver_pin_layer      M5

# Sample pins on the notch edge, as shares of the height (130 and 176 um of 260)
set sample_pin_low     0.500
set sample_pin_high    0.677

#------------------------------------------------------------------------------
# Power grid
#------------------------------------------------------------------------------
set rail_width         0.018
set m5_strap_width     0.12
set m5_strap_pitch     5.4
set m5_strap_offset    0.3
set m6_strap_width     0.288
set m6_strap_pitch     5.4
set m6_strap_offset    0.513
set m7_strap_width     0.544
set m7_strap_pitch     10.8
set m7_strap_offset    2.0
set macro_strap_width  0.12
set macro_strap_pitch  2.7
set m6_m7_cut_pitch    0.078

#------------------------------------------------------------------------------
# Placement and scan
#------------------------------------------------------------------------------
# As in synthesis, but scan flip-flops may be resized among themselves
set dont_use_cells     {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQ* DFFLQ* SDFL* DFFASRHQN* DHLx* DLLx*}
set signal_layers      M2-M7
set clock_layers       M4-M7
set place_density      0.62
set place_seed         1
set scan_chain_count   16
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_leaf_fanout   24
set scan_leaf_buffer   BUFx4_ASAP7_75t_R
set scan_trunk_buffer  BUFx12f_ASAP7_75t_R
set acc_pattern        *.u_lane.acc*

#------------------------------------------------------------------------------
# Helpers shared by the stages
#------------------------------------------------------------------------------
proc read_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs thread_count
    set_thread_count $thread_count
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_stage {stage} {
    global result_dir func_sdc platform_dir signal_layers clock_layers
    read_views
    read_db $result_dir/$stage.odb
    read_sdc $func_sdc
    set_dont_use $::dont_use_cells
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc write_stage {stage} {
    global result_dir
    write_db $result_dir/$stage.odb
    write_def $result_dir/$stage.def
    write_verilog $result_dir/$stage.v
    set report $result_dir/$stage.rpt
    report_design_area > $report
    report_worst_slack -max >> $report
    report_tns >> $report
}
