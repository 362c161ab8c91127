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
  straight into the next scan input). The hold margins of the tree, routing
  and ECO stages rose from 10, 5 and 2 ps to 20, 15 and 12 ps, on the
  judgment that flat timing at a top level reads hold inside a block a few
  ps worse than the block alone. No run of this project showed that loss
  then; section 5 gives the one run made since.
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
470bc73  register slice fenced at the notch  +33.2      +17.5     +42.4 (all)   0
=======  ==================================  =========  ========  ============  ===============

The last row is the new netlist of release 1.2 (section 4), with every
stage from synthesis redone.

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

4. Release 1.2: the register slice at the sample pins (record-4)
================================================================

Release 1.1's ``make check-views`` failed on five sample inputs, whose paths
ran through the header arithmetic of the front end. Release 1.2 registers
the sample stream in a slice of two beats at the pins (commit 0a38ecf) and
fences the slice's 167 flops into a strip of rows along the notch edge
beside the sample pins (commit 470bc73). The output FIFO's count takes a pop
one cycle later, so ``m_axis_tready`` reaches no adder either. Outline,
pins, macros, clocks, hold margins and ECO stages are those of release 1.1,
and every stage from synthesis was redone.

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
ae7b65d (record-4, 67 minutes from synthesis to the last project check).
The command's verdict and main figures were::

    SIGNOFF PASS nemours_bc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    setup_slack_func_SS_ns=0.04321 hold_slack_func_FF_ns=0.01728
    setup_slack_shift_SS_ns=4.272789 hold_slack_shift_FF_ns=0.01728
    power_mw=53.828 ir_drop_pct=1.273 drc_violations=0 router_violations=0
    mutants_percent=96.7 control_mutants_percent=90 lines_percent=99.66
    bench_cycles_per_timestep=961 die_area_um2=81683 placed_cells=53153

Every project check after it passed and failed on its planted fault, and
``make check-views`` passed on every port (``views_check.rst``, section 9)::

    check_input_cones: PASS 157 ports
    check_port_timing: PASS, every port within 2 ps without CRPR, 2 reset
        ports and 1 ports on exception paths listed apart

The excerpts below come from ``make path-report`` on record-4's layout, run
again on commit 84d6072, which adds the port-class list and changes no
layout (the flow's extraction, one corner a session). The five worst setup
paths at SS in each mode were::

    func   33.2  other u_frontend  u_frontend.scale[2] -> u_frontend.part_low[21]
    func   38.4  other u_frontend  u_frontend.scale[2] -> u_frontend.part_low[19]
    func   40.0  requantizer       u_requant.factor[2][9] -> u_requant.part_high[2][29]
    func   42.0  other u_frontend  u_frontend.scale[2] -> u_frontend.part_low[16]
    func   42.4  accumulate loop   g_lane[19].u_lane.acc[1] -> g_lane[19].u_lane.acc[23]
    shift  4261.3 to 4268.6  scan  scan_en -> u_squeeze.g_gate[0,1,8,9,12].u_gate_gate.u_icg/SE

The worst setup path is now the front end's scaling multiply, from one
``scale`` register into the low product, and no port is among the worst:
the port class has 114.2 ps at SS (``make flat-top-timing``, block alone). The command reads 43.2 ps, 10 ps
more than the flow's extraction. A report of this path on release-4's
layout at SS (the flow's extraction) shows that its cells lie within 10 um
of each other, so wires add little: the 767 ps from the flop's output to
the D pin are partial-product logic, seven full adders in series (each an
LVT cell) and a carry chain of AO21 cells, and the
launching flop's clock arrives 373.8 ps after the edge against 354.5 ps at
the capturing flop with the reconvergence credit, 19 ps against the path.
Why this path lost margin against release 1.1, where it was not among the
five worst (above 73 ps), was not found: that layout's path was not
reported, and every stage was placed and routed anew.

The ten worst hold endpoints at FF, the same in both modes, were all scan
shift paths::

    17.5  scan  u_squeeze.g_column[1].column[12][7] -> ...column[7][0]/SI
    18.5  scan  g_lane[19].u_lane.product[14] -> g_lane[19].u_lane.acc[7]/SI
    18.5  scan  u_squeeze.g_column[1].column[12][0] -> ...column[0][14]/SI
    18.6  scan  u_squeeze.g_column[1].column[1][15] -> ...column[13][0]/SI
    18.8  scan  u_squeeze.g_column[1].column[1][6] -> ...column[14][0]/SI
    19.0  scan  u_squeeze.g_column[2].column[6][5] -> ...column[8][5]/SI
    19.0  scan  u_squeeze.g_column[3].column[13][6] -> ...column[13][3]/SI
    19.1  scan  u_squeeze.g_column[1].column[9][3] -> ...column[8][3]/SI
    19.2  scan  u_squeeze.g_column[1].column[1][7] -> ...column[15][7]/SI
    19.2  scan  u_squeeze.g_column[1].column[7][14] -> ...column[9][7]/SI

The port class now ends at the slice for the sample inputs. Its five worst
hold endpoints at FF, the same in both modes, were::

    24.7  port  s_axis_tdata[25] -> u_sample_slice.spare_word[25]
    24.8  port  s_axis_tdata[31] -> u_sample_slice.spare_word[31]
    25.3  port  s_axis_tdata[29] -> u_sample_slice.spare_word[29]
    26.0  port  s_axis_tdata[49] -> u_sample_slice.main_word[49]
    27.0  port  s_axis_tdata[28] -> u_sample_slice.spare_word[28]

The hold margin at FF in ``func`` mode by class is given in the following
table. The third column counts the endpoints within 20 ps of the class's
worst; ``other`` classes are named by the unit of their endpoint.

=========================  ==========  ================  ===========
Class                      Worst, ps   Within 20 ps      Endpoints
=========================  ==========  ================  ===========
scan                       17.5        8,516             10,265
other, decoder             22.0        253               957
other, activation store    23.0        74                1,030
crossing                   23.1        11                12
other, sequencer           24.1        200               391
port                       24.7        144               242
requantizer                24.8        856               2,319
other, MAC array           25.6        255               2,116
other, front end           27.1        143               489
accumulate loop            27.1        234               768
other, squeeze             28.5        1,026             1,110
SRAM input                 29.8        144               2,658
other, weight store        33.4        229               614
other, APB registers       37.8        108               171
SRAM output                116.7       109               230
=========================  ==========  ================  ===========

In release 1.1 the margin was set by the APB inputs (12.2 ps at
``apb_pwdata[0]``). In record-4 the worst APB input path has 74.8 ps, and
the margin is set by the scan shift paths alone, at the ECO stage's margin
of 12 ps plus what the router left.

The cells added after synthesis are given by kind in the following table,
against release 1.1. Synthesis gave 41,883 instances with the ten macros
(41,873 cells without them, 10,253 registers); the final layout has 53,163
instances without taps, end caps and fill (the command counts 53,153 placed
cells).

==============================  ============  ===========
Kind                            Release 1.1   Release 1.2
==============================  ============  ===========
hold buffers                    6,014         6,500
setup repair buffers            1,151         1,227
setup repair inverters          2,473         2,469
logic rebuilt in repair         541           327
slew repair buffers             33            66
port buffers                    231           232
clock tree and SRAM clock       643           822
scan enable tree                513           492
tie cells                       3             3
removed in repair               -1,042        -858
==============================  ============  ===========

The clock tree row of release 1.2 adds the trunk and branches (9), the tree
buffers (792), the SRAM clock buffers (20) and one clock-gate buffer, which
the path report now lists apart.

The change from release 1.1 (release-3, commit 1f52378) to record-4 is
given in the following table, all from the sign-off command but the last
two rows.

=================================  ===========  ===========
Figure                             Release 1.1  Release 1.2
=================================  ===========  ===========
synthesized cells                  41,179       41,873
registers                          10,085       10,253
placed cells                       51,739       53,153
standard-cell area, um2            8,065.0      8,192.8
wire length, um                    673,850      689,294
power at TT on the workload, mW    52.90        53.83
static IR drop, worst rail         0.85% VSS    1.27% VDD
setup slack at SS, ``func``, ps    +66.2        +43.2
setup slack at SS, ``shift``, ns   +4.41        +4.27
hold slack at FF, both modes, ps   +11.1        +17.3
least lane loop slack at SS, ps    93.3         42.4
least lane loop slack at FF, ps    454.6        350.8
=================================  ===========  ===========

The lane figures come from ``make check-lanes`` (``lane_slack.rst``). The
worst VDD drop lies at a clock branch buffer at (121.1, 103.4) um, 8.9 mV;
the VSS drop is 0.63%.

5. Flat timing at a top level and the hold margins
==================================================

The hold margins of 20, 15 and 12 ps, and with them about 6,500 hold
buffers, rest on the judgment that flat timing at a top level reads hold
inside the block a few ps worse than the block alone. No run of this
project shows such a loss. ``make flat-top-timing`` times the block's
netlist and SPEF flat inside the routed trial top of ``make check-views``,
with the top's wires extracted, against the block alone, with CRPR, at FF
in both modes and at SS in ``func``. On record-4's layout it gave, for hold
at FF in ``func``::

    class                   block alone  flat in top  difference  endpoints
    register to register          17.54        17.54       -0.00     23,098
    port                          24.75        43.35      +18.60        242
    scan                          17.54        17.54       -0.00     10,265
    every endpoint                17.54        17.54       -0.00     23,372
    least -0.00 at u_mac_array.g_lane[25].u_lane.acc[19]$_DFF_P_/SI, of
        the 5,755 endpoints below 30 ps in the block alone

Hold inside the block did not move, and the ports gained from the trial's
wires; ``shift`` gave the same. Ten endpoints with more than 30 ps alone
lost up to 23.9 ps. At SS in ``func`` the registers' setup moved by up to
27 ps in the requantizer, on paths through full adders, which the timer
read differently in the hierarchical netlist of the trial than in the
block's own; the cause was not settled further. The port paths lost up to
124 ps to the trial's wires. This run judges hold; setup at SS is listed
only as it came out.

The trial top has no clock tree, registers or logic of its own: its clocks
reach the block's pins ideally. The loss that the margins allow for comes
from a real top's own clock tree and its variation, which no run here
models. The margins are therefore a judgment with no run behind it, and
they stay as they are in this release.
