.. ===========================================================================
.. closure.rst: layout changes from the first whole run to sign-off
.. ===========================================================================

===========================================
Run record: closure of the routed layout
===========================================

1. Changes and causes
=====================

The whole run of commit db862d5 passed every figure-bearing check, but left
the following weaknesses, each of which was fixed at its cause. The flow's
own figures after each change are given in the table of section 2.

- The router's own check (``drt::check_drc``) listed one marker that routing
  does not count: the VSS M2 rail at the notch's height ended on the notch's
  corner, inside M2's end-of-line keep-out of 31 nm. Rows beside the notch
  now end one site (54 nm) short of it, and the ECO stage runs the check on
  the final layout and stops on any marker.
- Hold at FF was +7.2 ps, limited by the scan shift paths (a flop's output
  straight into the next scan input). Flat timing at a top level reads hold
  inside a block a few ps worse than the block alone, so the hold margins of
  the tree, routing and ECO stages rose from 10, 5 and 2 ps to 20, 15 and
  12 ps.
- The lane check timed only ACC to ACC, while the bias-load select (``first``
  and ``bias`` into ACC) is part of the same loop and was 20 to 45 ps worse
  in some lanes. The lane check and the ECO stage now time every path into
  the accumulator.
- The 84 sample pins stood 0.46 um inside the notch edge, where the block's
  wires lay between 51 of them and the notch (seen by the view check). A pin
  touching the notch's obstruction broke M4's spacing to a wide shape
  (72 nm, 84 markers), so each pin now ends 72 nm short of the edge. The
  floorplan check allowed 1 um and passed the old pins; it now allows 100 nm
  and fails the old layout on all 84 pins.
- The first whole run of this work failed ``electrical`` on one port:
  timing repair at detailed placement had removed the only buffer of
  ``s_axis_tdata[40]`` and joined its loads to the port. Port nets are now
  held after ``buffer_ports``, and the stage stops on a port that meets
  anything but one buffer.

2. Flow figures
===============

The flow's own figures at SS (setup) and FF (hold), with extracted wires
after the ECO stage, are given in the following table.

=======  ==================================  =========  ========  ============  ===============
Commit   Change                              Setup, ps  Hold, ps  Lanes, ps     Router markers
=======  ==================================  =========  ========  ============  ===============
b7155a3  before                              +47.1      +7.4      +93.3 (ACC)   1 (uncounted)
ab059f8  rows at the notch, hold margins     +30.7      +17.4     +72.8 (all)   0
99631cf  sample pins at the notch edge       +38.3      +14.0     +64.5 (all)   0
410df90  port nets held                      +60.3      +12.2     +93.3 (all)   0
=======  ==================================  =========  ========  ============  ===============

3. Sign-off of record-2
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
d7a4b17 (55 minutes). The command's verdict and main figures were::

    SIGNOFF PASS nemours_bc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    setup_slack_func_SS_ns=0.066228 hold_slack_func_FF_ns=0.011107
    setup_slack_shift_SS_ns=4.408948 hold_slack_shift_FF_ns=0.011107
    power_mw=52.904 ir_drop_pct=0.853 drc_violations=0 router_violations=0
    mutants_percent=96.7 control_mutants_percent=90 lines_percent=99.66
    bench_cycles_per_timestep=961 die_area_um2=81683 placed_cells=51739

The project checks after it passed (lane slack, clock report, scan shift,
four-state check, floorplan and scan, pipeline depth, utilization, SLVT
share, path report), each also failing on its planted fault, except
``check-views``, which failed on five sample inputs (``views_check.rst``).

The excerpts below come from ``make path-report`` in that run, which times
the routed database with the flow's own extraction, one corner a session, so
its slacks read up to 6 ps below the command's. The class of a path is taken
from its start and end. The five worst setup paths at SS in each mode were::

    func   60.3  requantizer  u_requant.factor[0][2] -> u_requant.part_low[0][31]
    func   68.0  port         s_axis_tdata[34] -> u_frontend.to_issue[10]
    func   69.4  port         s_axis_tvalid -> u_frontend.beat[33]
    func   72.6  port         s_axis_tvalid -> u_frontend.to_receive[10]
    func   73.1  port         s_axis_tuser[16] -> u_frontend.hdr_tag[9]
    shift  4394.5 to 4400.8  port  apb_paddr[13] -> u_apb_regs.hold_wdata[23..30]

The ten worst hold endpoints at FF, the same in both modes, were::

    12.2  port  apb_pwdata[0] -> u_apb_regs.ctrl_enable
    14.4  scan  u_squeeze.g_gate[2].group[23] -> g_lane[18].u_lane.weight[7]/SI
    14.7  scan  g_lane[2].u_lane.weight[1] -> g_lane[1].u_lane.act[3]/SI
    15.2  scan  u_frontend.beat[54] -> u_act_store.vector[30][2]/SI
    15.8  scan  u_decoder.s3_begin -> u_requant.scale[163]/SI
    17.0  scan  u_weight_store.window_we -> u_squeeze.g_gate[2].group[20]/SI
    17.0  scan  u_decoder.s2_tag[15] -> g_lane[8].u_lane.weight[6]/SI
    17.1  scan  u_decoder.push_beat[2] -> u_decoder.previous_best[2]/SI
    17.3  scan  u_decoder.s4_error -> u_requant.scale[201]/SI
    17.4  scan  u_act_store.act_word[101] -> u_squeeze.g_column[1].column[14][12]/SI

The hold margin at FF by class is given in the following table, with the
endpoints within 20 ps of the bar.

====================  ==========  ================  ===========
Class                 Worst, ps   Within 20 ps      Endpoints
====================  ==========  ================  ===========
port                  12.2        124               287
scan                  14.4        8,004             10,097
crossing              24.5        11                12
requantizer           24.5        872               2,302
accumulate loop       25.3        289               768
SRAM input            27.4        154               2,658
SRAM output           136.9       32                44
other units           20.6        2,365             6,868
====================  ==========  ================  ===========

The margin is set by the APB inputs, whose minimum input delay is 0 against
a clock that reaches the registers 175 ps late at SS and 111 ps at FF, and
by the scan shift paths, where one flop's output drives the next flop's scan
input with almost no logic. The hold repair of each stage brings both to its
margin (15 ps at routing, 12 ps in the ECO), and the command's extraction
reads them about 1 ps lower.

The cells added after synthesis are given by kind in the following table.
Synthesis gave 41,189 instances with the ten macros, and the final layout
has 51,749 without taps, end caps and fill (the command counts 51,739, the
macros aside).

==============================  =======
Kind                            Cells
==============================  =======
hold buffers                    6,014
setup repair buffers            1,151
setup repair inverters          2,473
logic rebuilt in repair         541
slew repair buffers             33
port buffers                    231
clock tree and SRAM clock       643
scan enable tree                513
tie cells                       3
removed in repair               -1,042
==============================  =======

Scan adds no cell, because each flop is swapped for its scan twin in place
(10,081 flops). The hold buffers are the largest share: every scan path and
every port path needs some, at 15 ps of margin.
