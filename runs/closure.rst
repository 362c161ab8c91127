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
23a0b84  chains by leaf, tree, margins       +28.6      +12.6     +34.2 (all)   0
=======  ==================================  =========  ========  ============  ===============

The row of 470bc73 is the new netlist of release 1.2 (section 4), with
every stage from synthesis redone, and the last row is release 1.3
(section 6).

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

5. Flat timing at a top level
=============================

``make flat-top-timing`` times the block's netlist and SPEF flat inside the
routed trial top of ``make check-views``, with the top's wires extracted,
against the block alone, with CRPR, at FF in both modes and at SS in
``func``. In its first form (record-4, release 1.2) hold inside the block
did not move, but setup at SS moved register paths in the requantizer by up
to 27 ps, and ten hold endpoints above 30 ps moved by up to 23.9 ps.

The parasitics were not the cause. Every block net carried the same SPEF
in both sessions (59,165 nets annotated, the same 95 load-free drivers
unannotated), and the paths used the same cells, loads and input slews.
The router's timer adds a delay where two inputs of a gate carry the same
upstream signal and switch together, and it charged that delay to a
different set of full adders and OA21 cells in the block's own netlist
than under the one-instance top, even with no SPEF read. On ``_078156_``
(FAx1, CI to CON) the arc took 38.5 ps alone and 53.4 ps under the top.
The sign-off's timer has no such term and reads that path's endpoint the
same in both (68.44 ps).

The run now times the block under the top twice: once with every top net
reduced to a bare join (1 mOhm, no capacitance), which reproduces the
block alone at every port, and once with the extracted wires. The
difference between the two is the top's own effect. On record-4's layout
it gave:

=========================  ===============  ===============
Class                      Setup at SS, ps  Hold at FF, ps
=========================  ===============  ===============
register to register       +0.00            +0.00
requantizer                +0.00            +0.00
scan                       -9.60            +0.00
port                       -123.88          +18.60
=========================  ===============  ===============

No register-to-register endpoint moved by more than 0.002 ps, for setup
at SS or for hold at FF in either mode, so the judgment of this run holds
for setup as well as hold: the trial top changes only the port paths,
which the port budgets cover. On record-5's layout (release 1.3, run on
commit 23a0b84) hold moved by 0.00 ps in every class but the ports
(+17.44 ps), and each of the 361 endpoints whose setup at SS moved by more
than 1 ps has a port path as its worst in the top (``apb_paddr[14]``,
``m_axis_tready`` and the sample inputs). The trial top has no clock tree of its own,
so a real top's clock and its variation are not modelled here. The hold
margins no longer rest on this run (section 6).

6. Release 1.3: hold margins from runs, scan hops by leaf, area and power
==========================================================================

Release 1.3 keeps the RTL, testbench, outline, pins, macros and clocks of
release 1.2. The layout changes in three places: the repair margins of the
clock-tree, routing and ECO stages now rest on measured losses, the scan
chains are stitched again by clock-tree leaf once the tree stands, and the
tree sizes its buffers by load.

6.1 Repair margins from measured losses
---------------------------------------

``make stage-slack`` times every endpoint of record-4's saved databases as
each repair saw it: the clock-tree stage with placement parasitics, global
routing with its guides, the routed layout with the ECO's own extraction,
and the final layout with ``final.spef``. Each is timed once with one corner
a session, as the sign-off times, and once with both corners in one
session, as the flow repairs. The final layout is then compared endpoint by
endpoint with the sign-off's own rows of record-4. The run was made on
record-4's build with commit ae7b65d's settings (``STAGE_SETTINGS``), and
its endpoint counts equal the sign-off's (23,372 hold endpoints in
``func``, 33,760 in ``shift``, 23,384 setup endpoints).

The change of hold slack at FF in ``func`` from each stage to the final
layout is given in the following table. "Near" endpoints lie within 30 ps
of the stage's margin, which are the ones a margin protects; a negative
change is a loss.

=======================  =========  =========  =========  ==========  ==========  =======
Stage to final, ps       Worst      99.9%      Median     Near worst  Near 99.9%  Near
=======================  =========  =========  =========  ==========  ==========  =======
clock tree               -66.6      -57.6      +0.1       -12.5       -6.0        14,995
global route             -59.3      -38.3      +0.2       -10.1       -6.1        13,606
routed, before ECO       -9.3       -6.6       +0.0       -0.9        -0.4        12,461
=======================  =========  =========  =========  ==========  ==========  =======

By class, the worst near losses from the clock tree were 12.5 ps (register),
11.2 (scan), 10.6 (port) and 12.0 (SRAM), and from global routing 7.0, 10.1,
4.9 and 9.7 ps. The largest losses of all fall on endpoints with over 100
ps of slack, such as the SRAM write data of the activation store, whose
data arrives up to 94 ps earlier once the global-route repair has sized
its drivers. Shift mode gives the same near figures. Setup at SS lost at
most 4.2 ps from the clock tree on its 149 near endpoints and gained from
global routing on.

The sign-off read hold at FF up to 4.7 ps worse than the flow's final
figure on near endpoints (3.6 ps at the 99.9th percentile; 17.3 against
17.5 ps at the worst endpoint), and setup at SS 4.1 ps or more better on
near endpoints (43.2 against 33.2 ps). Timed with the sign-off's own
extraction the flow's timer agreed within 1.2 ps, so the difference is
extraction. The flow's stages also time both corners in one session, and
there hold read up to 7.1 ps higher than one corner a session on near
endpoints (the fast corner's unmatched XOR arc, ``tools/README.rst``, and
the port budgets' reference register).

The margins are therefore taken from the loss between what a repair saw,
both corners in one session, and what judges its result next, as the
following table gives. The ECO's margin is the worst loss from its result
to the sign-off; the tree's and routing's are the ECO's margin plus the
99.9th percentile loss to the routed layout, whose tail the ECO repairs.

=========================================  ======  ======  ======  =========  =========
Step, near endpoints, ps                   Worst   99.9%   Median  Hold set   Setup set
=========================================  ======  ======  ======  =========  =========
clock tree to routed, hold at FF           -13.9   -9.8    +0.1    15 (20)
global route to routed, hold at FF         -12.3   -7.2    +0.1    12 (15)
ECO result to sign-off, hold at FF         -4.4    -2.9    -0.4    5 (12)
clock tree to routed, setup at SS          -4.2    -4.2    +4.0               12 (30)
global route to routed, setup at SS        +1.8    +1.8    +6.4               0 (20)
ECO result to sign-off, setup at SS        +10.0   +10.0   +10.0              0 (5)
=========================================  ======  ======  ======  =========  =========

Release 1.2's margins are given in parentheses. The rule gives a setup
margin of 5 ps at the clock tree. It stays at 12 ps because of trial e
(section 6.3): at 5 ps global routing came out at +7.0 ps, inside the 1%
of the period that the router's repair aims beyond its margin, and that
repair then sized the whole design together and raised the SLVT share to
12.1%. The accumulate-loop margin of the ECO is the specification's 25 ps,
since the loop's endpoints changed by 0.0 ps from the ECO's view to the
lane check. The 8 ps hold uncertainty of the constraints stays the
allowance for the clock inside the block. The same measurement on record-5
is given in section 6.5.

6.2 Scan hops by clock leaf
---------------------------

Release 1.2 stitched each chain by location after global placement, before
the tree, so a hop joined flip-flops of two leaves about as often as of
one, and the skew between leaves had to be paid for with hold buffers. The
clock-tree stage now walks each chain as stitched and orders it again
(``flow/scan_restitch.tcl``) before its repair: each half of a chain's band
(east along the lower half, back west along the upper) is grouped by the
cell that drives the flip-flops' clock pins, the groups keep the order of
their mean position, and a flip-flop whose only data load is the next
one's D stays just ahead of it, which keeps every synchronizer pair as it
was. Each chain keeps its flip-flops, so the chains stay in their clock
domain and balanced (677 or 678 flip-flops on ``clk``, 93 on ``pclk``), and
the chain file of the scan simulation is now ``8_cts_chains.txt``. Buffers
left without loads on the old scan nets are removed (31 on record-5's
build, all between the chains' ends and the scan_out port buffers).

``make scan-hops`` classifies every hop by whether one cell drives both
flip-flops' clock nets, at FF with the routed parasitics. The skew is the
capture arrival minus the launch arrival without the reconvergence credit.
The hops before (record-4) and after (record-5) are given in the following
table.

======================  ===========  ===========  ===========  ===========
Figure at FF            One leaf,    Other leaf,  One leaf,    Other leaf,
                        release 1.2  release 1.2  release 1.3  release 1.3
======================  ===========  ===========  ===========  ===========
hops                    4,661        5,572        8,712        1,521
worst skew, ps          2.5          15.4         2.7          14.3
99th percentile skew    1.0          10.6         0.9          8.7
worst hold slack, ps    19.4         17.5         14.4         12.6
hold buffers on hops    228          5,685        75           793
======================  ===========  ===========  ===========  ===========

The flow's figures are quoted (one corner a session, ``final.spef``). The
hold buffers on the hops fell from 5,963 to 907 with the scan-in hops; the
margins of section 6.1 set the hold slack that the repair leaves.

6.3 Trials
----------

The changes were judged by whole flow runs of about four minutes on
working copies of the flow with the settings below, each from the same
synthesized netlist, and by the sign-off command's ``power`` check alone on
some. The figures are the flow's own (setup at SS and hold at FF after the
ECO), the SLVT share and placed cells from ``scripts/vt_share.py`` on the
final DEF, and the power at TT from the command.

=====  ==============================  ===========  ======  ======  =====  =====  ========
Trial  Change against release 1.2      Hold bufs    Cells   SLVT    Setup  Hold   Power mW
=====  ==============================  ===========  ======  ======  =====  =====  ========
a      chains by leaf                  2,054        48,663  10.8%   37.4   12.8   -
b      a, hold 10/8/5                  1,381        48,046  12.2%   41.7   8.4    53.87
c      a, hold 15/13/6, setup 9/4/4    1,408        47,979  6.7%    22.6   12.1   53.81
d      c, setup 15/10/4                1,405        47,978  6.9%    28.5   12.1   -
e      a, hold 15/12/5, setup 5/0/0    1,567        48,168  12.1%   43.4   12.9   -
f      c, tree of BUFx4f, x6f, x12f    1,602        48,254  13.6%   47.1   12.3   53.06
h      c, tree of BUFx6f, x12f         2,020        48,628  11.4%   51.5   13.5   53.02
j      f, hold 15/12/5, setup 9/0/0    1,622        48,274  6.0%    22.4   11.4   52.83
k      f, hold 15/12/5, setup 12/0/0   1,547        48,216  6.2%    28.6   12.6   52.84
=====  ==============================  ===========  ======  ======  =====  =====  ========

Margins are given as clock tree / routing / ECO in ps; release 1.2 had hold
20/15/12 and setup 30/20/5, and its layout gives 6,500 hold buffers,
53,153 cells, 7.2% SLVT and 53.83 mW. Trial k is release 1.3, and its final
DEF is the one that ``make final`` builds from commit 23a0b84. Three more
trials were not taken further: on c's margins, with
``-sink_clustering_size 40`` (g) the tree kept its leaves (584 BUFx12f)
and a BUFx6f sink buffer (i) made 841 leaves; on f's tree with hold
15/12/5 and setup 9/4/0, routing's repair without threshold swaps (l)
upsized 3,579 cells instead.

The chains by leaf took the hold buffers under the target by themselves
(trial a), but moved power by less than 0.1 mW: the 6,500 hold buffers of
release 1.2 took 0.15 mW, and its clock tree 5.8 mW, of which the 508 leaf
buffers (all BUFx12f) took 4.1 mW. With three sizes to choose from, the
tree drove its leaves mostly with BUFx4f and BUFx6f (218 and 361 of 806
tree buffers in release 1.3), and clock power fell from 5.86 to 4.94
mW. Trials b, e, f and h show the other cost: when global routing ends within about 9 ps of its
setup margin, its repair sizes the whole design together, the SLVT share
doubles and register power rises. Trial j met every target with the
clock-tree setup margin at 9 ps, 1.3 ps clear of that repair; release 1.3
keeps 12 ps (trial k) for room.

6.4 Record-5
------------

record-5 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 23a0b84 (about 68 minutes). Its final DEF is identical to trial k's,
and the command gave::

    SIGNOFF PASS nemours_bc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

The project checks that ``make signoff`` runs after the command all
passed, and each failed on its planted fault: the lane check (section
6.6), the clock report, the path report, the scan shift simulation of all
16 chains, the scan hop report, the four-state check, the floorplan and
scan checks on the final layout, the pipeline depth, ``make check-views``
(every view accepted by the trial top, 231 ports within 1.11 ps of the
block, worst ``scan_in[14]`` hold at FF) and ``make stage-slack``.

The excerpts below come from ``make path-report`` in that run (the flow's
extraction, one corner a session). The five worst setup paths at SS in each
mode were::

    func   28.6  other u_frontend   u_frontend.scale[9] -> u_frontend.part_high[19]
    func   31.2  other u_mac_array  g_lane[19].u_lane.act[1] -> g_lane[19].u_lane.product[15]
    func   31.6  other u_frontend   u_frontend.scale[9] -> u_frontend.part_high[17]
    func   31.8  other u_mac_array  g_lane[5].u_lane.act[3] -> g_lane[5].u_lane.product[15]
    func   31.9  other u_mac_array  g_lane[5].u_lane.act[3] -> g_lane[5].u_lane.product[16]
    shift  4241.4 to 4247.4  scan   scan_en -> u_squeeze.g_gate[8,9,12,13,14].u_gate_gate.u_icg/SE

The command reads 34.8 ps at SS, 6 ps more than the flow. The ten worst
hold endpoints at FF, the same in both modes, were all scan hops::

    12.6  scan  g_lane[7].u_lane.weight[4] -> g_lane[4].u_lane.weight[8]/SI
    14.0  scan  scan_in[10] -> g_lane[27].u_lane.act[7]/SI
    14.0  scan  u_sequencer.waddr[1] -> u_frontend.hdr_valid/SI
    14.1  scan  u_decoder.out_tag[7] -> u_decoder.g_entry[15].entry[3]/SI
    14.3  scan  u_decoder.s1_value[1][7] -> u_mac_array.dot_results[60]/SI
    14.4  scan  scan_in[13] -> u_squeeze.g_column[1].column[8][12]/SI
    14.4  scan  u_requant.operand[3][10] -> u_requant.round_bit[3]/SI
    14.5  scan  g_lane[18].u_lane.acc[5] -> u_requant.g_snapshot[18].slot[0]/SI
    14.6  scan  g_lane[25].u_lane.product[1] -> g_lane[21].u_lane.bias[1]/SI
    14.6  scan  u_decoder.g_entry[0].entry[9] -> u_decoder.g_entry[1].entry[4]/SI

The command reads the first of them at 11.3 ps. The five worst port
endpoints are the slice's main word (27.9 ps at ``s_axis_tdata[51]`` to
28.6 ps). The hold margin at FF in ``func`` mode by class is given in the
following table; the third column counts the endpoints within 20 ps of the
class's worst.

=========================  ==========  ================  ===========
Class                      Worst, ps   Within 20 ps      Endpoints
=========================  ==========  ================  ===========
scan                       12.6        7,793             10,265
crossing                   16.1        11                12
requantizer                17.8        735               2,307
other, sequencer           20.7        166               391
other, weight store        23.4        101               667
accumulate loop            23.7        173               768
other, decoder             23.8        282               956
other, MAC array           23.9        160               2,132
other, front end           25.4        97                489
port                       27.9        171               243
other, activation store    28.6        485               1,045
other, squeeze             30.0        1,027             1,107
SRAM input                 35.4        124               2,658
other, APB registers       36.8        94                171
SRAM output                132.9       79                161
=========================  ==========  ================  ===========

The cells added after synthesis are given by kind in the following table,
against release 1.2.

==============================  ============  ===========
Kind                            Release 1.2   Release 1.3
==============================  ============  ===========
hold buffers                    6,500         1,547
setup repair buffers            1,227         1,199
setup repair inverters          2,469         2,512
logic rebuilt in repair         327           312
slew repair buffers             66            60
port buffers                    232           232
clock tree and SRAM clock       822           836
scan enable tree                492           499
tie cells                       3             3
removed in repair               -858          -857
==============================  ============  ===========

The clock tree row holds the trunk and branches (9), the tree buffers (806:
218 BUFx4f, 361 BUFx6f, 97 BUFx12f and 130 BUFx16f), the SRAM clock buffers
(20) and one clock-gate buffer. The removed row includes the 31 buffers
that the new stitch left without loads.

6.5 The margins measured again on record-5
------------------------------------------

``make stage-slack`` in record-5 measured the same steps on its own
databases and sign-off, as the following table gives.

=========================================  ======  ======  ======  ========  ===========
Step, near endpoints, ps                   Worst   99.9%   Median  Set       Rule gives
=========================================  ======  ======  ======  ========  ===========
clock tree to routed, hold at FF           -16.2   -5.7    +0.1    15        10.1
global route to routed, hold at FF         -13.0   -8.8    +0.0    12        13.2
ECO result to sign-off, hold at FF         -4.4    -3.5    -0.4    5         4.4
clock tree to routed, setup at SS          -2.8    -2.6    +3.8    12        2.6
global route to routed, setup at SS        +2.0    +2.0    +7.1    0         0
ECO result to sign-off, setup at SS        +7.0    +7.0    +7.0    0         0
=========================================  ======  ======  ======  ========  ===========

The ECO's margin, which guards the sign-off, held: its result lost at most
4.4 ps to the sign-off on 9,816 near endpoints, under its 5 ps. On the new
layout the rule gives 13.2 ps for global routing against the 12 ps set,
1.2 ps short. That only moves work to the ECO, which repairs what routing
leaves under 5 ps; in record-5 the ECO found hold at 12.6 ps and repaired
nothing. The setting was not changed after record-5. The accumulate loop
again changed by 0.0 ps from the ECO's view to the lane check.

6.6 Change against release 1.2
------------------------------

The change from release 1.2 (record-4) to release 1.3 (record-5) is given
in the following table, all from the sign-off command but the rows named
otherwise.

======================================  ===========  ===========
Figure                                  Release 1.2  Release 1.3
======================================  ===========  ===========
placed cells                            53,153       48,216
hold buffers (path report)              6,500        1,547
standard-cell area, um2                 8,192.8      7,738.6
wire length, um                         689,294      685,458
power at TT on the workload, mW         53.83        52.84
SRAM macros, mW                         39.02        39.02
clock, mW                               5.86         4.94
registers and logic, mW                 8.95         8.88
leakage (in the rows above), mW         1.36         1.34
static IR drop, worst rail              1.27% VDD    0.83% VSS
setup slack at SS, ``func``, ps         +43.2        +34.8
setup slack at SS, ``shift``, ns        +4.27        +4.25
hold slack at FF, both modes, ps        +17.3        +11.3
clock latency at SS, ps                 349.4        347.2
clock skew, ps                          28.0         23.9
SLVT share, final (``vt_share.py``)     7.2%         6.2%
least lane loop slack at SS, ps         42.4         34.2
least lane loop slack at FF, ps         426.1        428.3
ports within 2 ps in check-views        231, 1.32    231, 1.11
======================================  ===========  ===========

Power on the workload by kind at each corner is given in the following
table, release 1.2 against release 1.3 (TT from the whole runs, SS and FF
from ``make power-corners`` on the same layouts). Leakage is counted in the
other columns too.

======  ==============  ==============  ==============  ==================  ==============
Corner  Total, mW       SRAM, mW        Clock, mW       Registers, logic    Leakage, mW
======  ==============  ==============  ==============  ==================  ==============
TT      53.83 / 52.84   39.02 / 39.02   5.86 / 4.94     8.95 / 8.88         1.36 / 1.34
SS      51.3 / 50.39    39.0 / 39.02    4.7 / 3.92      7.6 / 7.44          1.8 / 1.72
FF      58.2 / 56.81    39.0 / 39.02    7.8 / 6.47      11.4 / 11.32        1.3 / 1.32
======  ==============  ==============  ==============  ==================  ==============

Release 1.2's SS and FF figures are those of its integration notes, to one
decimal; its registers-and-logic figure there is the total less the other
columns.

6.7 Setup-repair inverters
--------------------------

The 2,469 setup-repair inverters of release 1.2 (instances named
``rebuffer``) were not put in by the margins. 2,632 of them stand in the
netlist after global placement (``5_gplace.v``), before any margin is
applied: the timing-driven placement runs design repair on its own
estimates (``GPL-0107 Timing-driven: repair_design delta area: 261.594 um^2
(+3.71%)``) and keeps the result. A parse of ``7_dplace.v``
that read 2,612 of its 2,633 such inverters shows what they drive: 875 split the fanout of a scan
flip-flop's output (such as ``u_mac_array.g_lane[12].u_lane.act[7]``, 14
loads), 864 follow another such inverter in a chain along a long net, and
the rest buffer gate outputs of high fanout (``u_decoder.g_entry[*].entry``
loads, the weight pipeline's D pins). The clock-tree stage, with its 30 ps
setup margin, removed 164 of them and added none, and routing and the ECO
added none. Since none of them came from the old margins, none were
removed on that ground.

6.8 The worst setup path of release 1.2 against release 1.1
-----------------------------------------------------------

Release 1.1 was rebuilt from its commit (1f52378; ``make final`` in 3 min
49 s, flow figures +60.3 ps setup and +12.2 ps hold, as in section 2), and
``scripts/path_compare.tcl`` reported ``u_frontend.scale[2]`` to
``u_frontend.part_low[21]`` on both layouts at SS with the flow's
extraction:

================================  ===========  ===========
Figure, ps                        Release 1.1  Release 1.2
================================  ===========  ===========
slack of this path                +148.2       +33.2
worst of scale to part_low        +134.9       +33.2
clock to output                   51.2         55.4
cell delay after it               666.1        762.2
wire delay                        5.1          4.8
net skew against the path         3.7          19.2
cells on the path (R / L / SL)    3 / 2 / 12   0 / 9 / 11
================================  ===========  ===========

Placement and wire are not the cause: the path's cells lie within about
10 um in both layouts and the wires add 5 ps. In release 1.1, global
routing left 21 endpoints failing by up to 7.3 ps (the sample inputs,
``u_frontend.beat[42]``), so the routing stage's repair ran and sized the
whole design together (6,809 cells, 4,636 of them to a lower threshold),
which lifted this multiply from +47.3 ps after the clock tree to +134.9
ps. In release 1.2 the register slice took those input paths away, global
routing ended at +31.4 ps, above that stage's 20 ps margin, and no such
sizing ran, so the multiply kept its clock-tree-stage cells (+37.4 ps
there). The deeper tree of the ``control`` branch (167 more sinks, the
slice's flip-flops) adds 15.5 ps of skew, and synthesis made the cone one
full adder and one carry cell deeper. The block's drop from +66.2 to
+43.2 ps at sign-off is the same effect.

6.9 Open and not checked
------------------------

- The global-route hold margin is 1.2 ps under what record-5's own
  measurement gives (section 6.5).
- The setup margin of the clock tree (12 ps) stands above the measured
  loss (2.6 to 4.2 ps) on the strength of trials e and j, not of a rule.
- The flow's stages still time both corners in one session, and with
  them the fast corner's unmatched XOR arc; the margins include its error,
  but no stage repairs hold on one corner alone.
- The power figures rest on the SRAMs' typical views and a stated macro
  power (39.0 mW of the 52.8 mW), and the activity comes from a run
  without cell delays, so glitch power is left out.
- The trials of section 6.3 ran on working copies with the settings named,
  not on commits of their own; only trial k's final DEF was rebuilt from a
  commit.

7. Release 1.4: spare cells, and ECO 1 on its routed layout
===========================================================

7.1 Spare islands
-----------------

``flow/spares.tcl`` adds, after global placement, 56 islands of 14 cells
and a tie cell each (784 cells): 52 on a 28 um grid over the rows of both
legs and 4 where a placed cell was left over 20 um from the grid's islands.
Inputs are tied low by the island's TIELOx1, outputs are open, the gates
are dont_touch, and detailed placement legalizes the islands once and fixes
them (``runs/spares.rst`` gives the mix against the netlist's gates by unit,
the reach of each kind and the picture).

7.2 Trials
----------

The trials below ran on working copies of the flow after commit edee319,
from synthesis to the final layout; the counts come from the final DEF
(``scripts/vt_share.py`` and the ``hold`` instances).

=====  ======================================  ==========  ============  ======  ===============
Trial  Settings                                Hold bufs   Placed cells  SLVT    Hold repair
                                                                                 (tree, route)
=====  ======================================  ==========  ============  ======  ===============
s1     spare flip-flops on a clock branch of   2,366       50,085        6.3%    1,269 / 1,097
       their own; route hold margin 12 ps
s2     as s1, route 13 ps, ECO 6 ps            2,359       50,078        6.3%    1,269 / 1,090
s3     as s2, spare flip-flops on the          1,319       48,731        6.5%    945 / 374
       control branch
s4     as s2, spare flip-flops' clock tied     1,249       48,463        6.1%    883 / 366
       low (record-6's layout)
=====  ======================================  ==========  ============  ======  ===============

Release 1.3 had 1,547 hold buffers (858 / 689). On a branch of their own,
the 56 spare flip-flops spread over the whole die and cost, against s4,
386 more hold buffers at the tree and 724 more at routing, and 0.3 mW of
clock power (28 clock cells, 317.9 uW, in the spare report of s2). On the control branch the hold buffers came back but the SLVT
share rose to 6.5%, above release 1.3's 6.2%. With the clock tied low the
spares add nothing to the tree; an ECO that needs a flip-flop joins its CLK
to the nearest leaf net in metal. Release 1.4 takes s4.

7.3 Repair margins
------------------

``make stage-slack`` on s1 (with ``signoff --only slack,electrical``) gave
for hold at FF: worst loss from the ECO's result to sign-off 6.0 ps, 99.9th
percentile loss to the routed layout 7.3 ps from the tree and 7.0 ps from
global routing; so ECO 6, routing 13.0 and tree 13.2 ps, which s2 and s4
took for the ECO and routing stages. record-6 (s4's layout) measured again:
ECO 4.1 ps, and 6.4 ps from the tree and 10.6 ps from global routing, so
the rule gives ECO 4.1, routing 14.7 and tree 10.5 ps. Release 1.4 sets
routing 14.7 and ECO 4.1 ps (commit 23c9bf6), and keeps the tree's 15 ps,
above the rule, so that the tree's repair stays release 1.3's. Setup: the
rule gives 0 for the ECO and routing and 0.9 ps for the tree, which stays
at 12 ps (section 6.3). The new margins added 12 hold buffers in the flow
(1,261).

7.4 IR drop
-----------

record-6 passed ``ir`` at 0.89% (VDD) and 0.81% (VSS), against release
1.3's 0.60% and 0.83%: the worst rail rose from 0.83 to 0.89%. The worst
VDD point is ``clk_branch_control`` (BUFx12f) at (121.1, 102.9) um, at the
east end of a row that stops at the line buffer's halo; in release 1.3 the
same buffer stood at (113.8, 107.2) um, inside the rows.
Three changes were tried on working copies of s4, each timed with
``signoff run --only ir,power``:

=====  ===================================================  =====  =====  ========
Try    Change                                               VDD %  VSS %  Power mW
=====  ===================================================  =====  =====  ========
a1     four sites of padding round every BUFx12f and        0.89   0.79   52.72
       BUFx16f clock buffer after the tree
a2     M7 straps at 5.4 um in place of 10.8 um, feed        0.81   1.21   52.59
       points written again from the new straps
a3     M5 straps 0.216 um wide in place of 0.12 um          0.97   0.45   52.74
=====  ===================================================  =====  =====  ========

None brought the worse rail under 0.83%: each moved the hot spot to another
clock buffer beside the same macro edge (a3: the line buffer's clock feed
at (121.0, 91.0) um) or to the other rail. Release 1.4 keeps release 1.3's
grid, and the miss is listed in ``signoff/pending``; the limit is 3%.

7.5 Record-8
------------

record-8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
commit 4815a30, with the margins of section 7.3 (67 minutes for the
command)::

    SIGNOFF PASS nemours_bc: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Every project check after it passed and failed on its planted fault. Its
figures, against record-5 (release 1.3), are given in the following table.

==================================  ==============  ==============
Figure                              record-5        record-8
==================================  ==============  ==============
setup at SS, func                   +34.8 ps        +34.2 ps
hold at FF                          +11.3 ps        +7.6 ps
setup at SS, shift                  +4.25 ns        +4.18 ns
accumulate loop, least              34.2 / 428.3    30.9 / 419.9
(SS / FF, ps)                       (lanes 17, 20)  (lanes 6, 31)
hold buffers                        1,547           1,261
placed cells                        48,216          48,475
cell area, um2                      7,738.6         7,789.9
power at TT, mW                     52.84           52.72
clock power at TT, mW               4.94            4.82
IR drop, worst rail                 0.83% (VSS)     0.97% (VDD)
SLVT share                          6.2%            6.1%
ports of the views, worst           1.11 ps         1.88 ps
==================================  ==============  ==============

``make stage-slack`` on record-8 gives the rule's margins as ECO 5.0,
routing 15.6 and tree 11.9 ps for hold (set 4.1, 14.7 and 15): the ECO's
worst loss to sign-off rose from 4.1 to 5.0 ps, the 99.9th percentile
loss from global routing stayed at 10.6 ps and that from the tree rose
from 6.4 to 6.9 ps. The ECO stage had
nothing to repair (9.5 ps in its own view), and sign-off read 7.6 ps.

