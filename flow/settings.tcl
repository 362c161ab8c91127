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
set late_thread_count 8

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

# Fast corner for hold from the clock tree on; the SRAMs have one view for both
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend fast_libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
lappend fast_libs $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram7_64x256.lib
set rcx_rules $platform_dir/rcx_patterns.rules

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
set held_pin_table     flow/pins_release_1_4.tcl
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
# Fence of the sample slice's flops along the notch edge, width in um
set slice_strip_width  6.0
set scan_chain_count   16
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_leaf_fanout   24
set scan_leaf_buffer   BUFx4_ASAP7_75t_R
set scan_trunk_buffer  BUFx12f_ASAP7_75t_R
set acc_pattern        *.u_lane.acc*

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------
# Islands on a 28 um grid leave no point of a free plane farther than 19.8 um
# from an island's centre; islands are added where a placed cell is farther
# than 20 um. The mix, against the synthesized netlist's gates by unit
# (runs/spares.rst): inverters, the commonest gate of every unit; NAND2 and
# NOR2, which with inverters give the AND, OR, AO and OA forms that make up
# most of the netlist; AOI21 and OAI21, the AO21 and OA21 forms in one cell;
# XOR2 and XNOR2 for the sums and compares that full adders carry; buffers
# of two strengths for long wires and fanout; a flip-flop for a new state
# bit. Two of each of the three simplest and one of the rest, 14 cells and a
# tie cell an island, 1.6% of the placed cells. RVT, the flavour that
# synthesis maps first: a patch then leaks little and keeps the SLVT share.
# One TIELO ties every input of an island low.
set spare_pitch        28.0
set spare_reach        20.0
set spare_vt           R
set spare_mix          {NAND2x1 2 NOR2x1 2 INVx1 2 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 BUFx2 1 BUFx4 1 DFFHQNx1 1}
set spare_tie          TIELOx1

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------
# LVT buffers on M5 wires give the least insertion delay, and so the least
# skew once the delays are derated. The tree sizes its cells by load from
# three sizes; BUFx12f alone drove every leaf and cost 0.9 mW of clock power.
set clock_wire_layer   M5
set clock_buffer       BUFx12f_ASAP7_75t_L
set clock_tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_trunk_step   60.0
# The skew bound covers the tree's own skew and the builder's reserve for
# what cells and routing add (CTS-0911: 49 to 52 ps here), so at release
# 1.4's 20 ps the builder spends no skew on timing and balances its own as
# tightly as it can. On release 1.5's first placements that took 949
# buffers and missed the power target by 0.04 mW; with the placement giving
# its spare slack to area and power (tools/place_options.tcl) the tree has
# 810 (runs/closure.rst, sections 9.3 and 9.6).
set clock_max_skew     20.0
set ram_clock_buffer   BUFx6f_ASAP7_75t_L
set ram_clock_lead     50.0
set gate_clock_buffer  BUFx4f_ASAP7_75t_L

# Repair margins come from make stage-slack on record-4: the loss from what
# a repair saw (both corners in one session) to what judges it next, on
# endpoints within 30 ps of the margin. A tree or route margin is the ECO's
# margin plus the 99.9th percentile loss to the routed layout (hold 9.8 ps
# here, setup 4.2). Setup stays at 12 ps here because at 5 ps global
# routing came out at 7 ps, inside the 1% of the period that its repair
# aims beyond the margin, and that repair swapped 5,558 cells' thresholds.
# On r15b (release 1.5's layout before its own margins) the rule gave
# 10.9 ps for hold here; 15 stays, above it, so that the tree's repair is
# release 1.3's and 1.4's.
set cts_setup_margin   12.0
set cts_hold_margin    15.0

# Sinks of clk by branch, first match wins
set clock_branches {
    lanes    u_mac_array.*
    mouths   u_weight_store.*
    requant  u_requant.*
    decoder  u_decoder.*
    control  *
}

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------
set route_layer_adjustments {M2 0.50 M3 0.35 M4-M7 0.15}
# Hold: the ECO's 4.0 ps and 8.7 ps of loss from global routing to the
# routed layout, measured on r15b (runs/closure.rst, section 9.2).
# Setup: none, since the near paths gained 2.8 ps or more on the way.
set route_setup_margin  0.0
set route_hold_margin   12.7
set route_least_setup   -10.0
set route_least_hold    -5.0
set route_iterations    64
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

#------------------------------------------------------------------------------
# ECO
#------------------------------------------------------------------------------
# Each is the worst loss from the ECO's result to the sign-off: hold 4.0 ps
# on r15b, setup none (the sign-off read the near paths 4.5 ps better).
# The lanes keep the 25 ps that the specification asks, and lost nothing on
# the way.
set eco_setup_margin    0.0
set eco_hold_margin     4.0
set eco_lane_margin     25.0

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

# Slow and fast corners in one session, slow first so that its units hold
proc read_corner_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs late_thread_count
    set_thread_count $late_thread_count
    define_corners slow fast
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# A stage behind the clock tree. The SDC is read once the wires are estimated,
# so that its port budgets count from the tree's mean arrival.
proc read_clocked_stage {stage} {
    global result_dir func_sdc platform_dir signal_layers clock_layers clock_wire_layer
    read_corner_views
    read_db $result_dir/$stage.odb
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $func_sdc
    set_propagated_clock [all_clocks]
    set_dont_use $::dont_use_cells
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

# Worst paths by class, into STAGE_paths.rpt
proc report_stage_paths {stage} {
    global result_dir acc_pattern
    set report $result_dir/${stage}_paths.rpt
    set macros [get_cells -filter "ref_name =~ fakeram7_*" *]
    set classes [list "accumulate loop" [list -to [get_cells $acc_pattern]] \
                      "SRAM reads"      [list -from $macros] \
                      "SRAM inputs"     [list -to $macros] \
                      "inputs"          [list -from [all_inputs]] \
                      "outputs"         [list -to [all_outputs]] \
                      "worst"           {}]
    close [open $report w]
    report_tns >> $report
    report_wns >> $report
    report_worst_slack -min >> $report
    foreach {title options} $classes {
        set channel [open $report a]
        puts $channel "\n=== $title"
        close $channel
        report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 {*}$options >> $report
    }
    set channel [open $report a]
    puts $channel "\n=== hold"
    close $channel
    report_checks -path_delay min -group_path_count 3 -format end >> $report
}
