.. ===========================================================================
.. views_check.rst: hand-off views at a one-instance top
.. ===========================================================================

================================================
Run record: hand-off views at a one-instance top
================================================

1. What was run
===============

``make check-views`` ran on the routed database of the RTL before commit
86a7630 and on its views, with ``flow/views.tcl`` of commit fef0c99. The
abstract and the GDS were held to the database and the netlist view, and each
timing model was timed under a one-instance top against the block's own flat
timing (final netlist, routed parasitics, the ``func`` constraints), each
corner alone. The first run failed on the abstract and on the port timing::

    check_abstract: FAIL every signal pin touches its edge: 84, s_axis_tdata[0]
        on M4 at (176.4700, 138.2400), 0.4580 um from the notch edge; ...
    check_port_timing: ss setup: 233 ports compared, worst +392.43 ps at rst_n,
        84 over 2 ps; without CRPR worst +392.43 ps at rst_n, 2 over
    check_port_timing: ss hold: 231 ports compared, worst -30.55 ps at
        scan_out[13], 82 over 2 ps; without CRPR worst +1.16 ps at scan_in[13], 0 over

The target of commit 7a2e6e5 was then run on the same layout and views. It
failed on the abstract alone::

    check_port_timing: ss setup: 231 ports compared without CRPR, worst -1.31 ps
        at scan_in[13], 0 over 2 ps; CRPR credit of the block alone at most
        33.11 ps, at scan_out[13]
    check_port_timing: PASS, every port within 2 ps without CRPR, 2 reset ports
        listed apart

The GDS check passed in both runs. Each check failed on its planted fault, and
the reset check on a copy of the SDC without the bound of ``rst_n``::

    ss rst_n reaches u_core_reset.u_stage0/SETN u_core_reset.u_stage1/RESETN
        without a max-delay exception with -ignore_clock_latency

2. Causes
=========

The port budgets count from the clock arrival at the register nearest the
mean, which a timing model cannot carry. Under the top the constraints find no
register and count the budgets from the clock edge, so every port was off by
the insertion delay at first (372 ps of setup on the inputs at SS).

With that arrival given, the outputs still read 11 to 31 ps worse under the
top at SS, and 6 to 21 ps at FF. The block's flat timing credits the common
clock path of the launching register and the budget's reference register as
CRPR. A port path at the chip's top shares no clock path inside the block
with that register, so the top never gets the credit.

The reset inputs are bounded to one ``clk`` period by a max-delay exception
with ``-ignore_clock_latency``. The model counts their arcs from its clock pin
and has no such bound, so the top read 86 to 392 ps more slack.

The sample-stream pins are placed 0.5 um inside the notch edge by the
floorplan, and the abstract's M4 obstructions lie between 51 of them and the
edge, so the top cannot reach them from the notch.

3. Fix and result
=================

Each corner's model session writes the early and late arrival of the budget's
reference register into ``nemours_bc_<corner>_arrival.tcl``, and under the top
every port delay is set again from it. The models are unchanged.

Each port is now judged as the top times it, with the block alone and the
model under the top both timed without CRPR. The block is timed once more with CRPR, and the slack that CRPR adds is shown for
every port as the block's credit, which is not judged. Inputs that reach an
asynchronous register pin are listed apart with their exception and their own
delay from the pin to the synchronizer, which the integration notes give in
section 7. Such an input without a max-delay exception with
``-ignore_clock_latency`` fails.

The worst difference of model and flat slack is given, with the count of
ports over 2 ps, in the following table. The last column is the CRPR credit
of the block alone, in ps.

===============  ==========  ==============  ===============  ===============  ===========
Corner, check    Ports       First run       With arrival     Without CRPR     CRPR credit
===============  ==========  ==============  ===============  ===============  ===========
SS setup         149 inputs  +372.2 (149)    -1.3 (0)         -1.3 (0)         0
SS hold          149 inputs  -314.2 (149)    +1.2 (0)         +1.2 (0)         0
SS setup         82 outputs  -347.5 (82)     -30.4 (82)       -0.9 (0)         14.4 to 33.1
SS hold          82 outputs  +351.6 (82)     -30.6 (82)       -0.7 (0)         14.4 to 33.1
SS setup         2 resets    +392.4 (2)      +392.4 (2)       listed apart     0
FF setup         149 inputs  +232.8 (149)    -1.5 (0)         -1.5 (0)         0
FF hold          149 inputs  -197.6 (149)    +1.2 (0)         +1.2 (0)         0
FF setup         82 outputs  -220.0 (82)     -21.0 (82)       -0.6 (0)         7.7 to 22.1
FF hold          82 outputs  +220.6 (82)     -21.0 (82)       -0.4 (0)         7.7 to 22.1
FF setup         2 resets    +242.2 (2)      +242.2 (2)       listed apart     0
===============  ==========  ==============  ===============  ===============  ===========

Nine ports have no timed path on either side: the two clocks, ``scan_en`` and
``scan_mode`` under case analysis, the unused ``apb_paddr[1:0]`` and the
constant ``m_axis_tdata`` bits 27, 30 and 31.

4. Result on the signed-off layout
==================================

The whole run record-2 (commit d7a4b17) ran the check after sign-off, on a
layout with the sample pins 72 nm short of the notch edge and the port nets
held. The abstract and GDS checks passed, with every sample pin clear of
obstructions up to the edge. An M4 obstruction planted between
``s_axis_tdata[0]`` and the notch edge fails the abstract check (a fault run
of the target since commit 3167669). The port timing failed on five sample inputs::

    check_port_timing: ss setup: 231 ports compared without CRPR, worst +6.42 ps
        at s_axis_tdata[33], 5 over 2 ps; CRPR credit of the block alone at
        most 31.09 ps, at scan_out[13]
    check_port_timing: ff setup: 231 ports compared without CRPR, worst +2.16 ps
        at s_axis_tdata[33], 1 over 2 ps
    check_port_timing: FAIL 6 port checks over 2 ps, the largest: ss
        s_axis_tdata[33] setup +6.42 ps; ss s_axis_tdata[35] setup +6.38 ps; ...

The five inputs, ``s_axis_tdata[32]`` to ``[36]``, read 5.4 to 6.4 ps more
setup slack from the SS model than from the routed block. Every other port
agrees within 1.5 ps, hold included. Their port buffers were sized up to
BUFx4 and BUFx6f by repair, and the worst paths of ``[33]`` and ``[34]`` end
at the front end's counter ``to_issue``. The model writer's session, with the model's own
constraints, times the path of ``[33]`` at 56.2 ps of setup constraint
(322.2 ps of data path, 295.7 ps of clock latency, 29.7 ps of flop setup),
while the written arc gives 49.8 ps at its smallest slews, so the fault lies
in the written model. The miss stands in ``signoff/pending`` under
``check-views``, and release-2 gave the same figures.

5. Model writer and output-to-output arcs
=========================================

Each of the five paths runs through a full adder's output-to-output arc
(``FAx1``, CON to SN). ``make probe-model-arcs`` was run on the views and
layout of release-2 (commit 80acd92, with the target of the commit that adds
it). In the model writer's own session, with the model's constraints, it
takes every input's worst setup and hold slack with the design's
output-to-output arcs timed and then disabled, and writes a model with them
disabled. The only such arcs in the design are CON to SN of 3,347 full
adders. At SS::

    model_arc_probe: s_axis_tdata[32] setup 87.49 -> 93.77 ps, its model arcs unchanged
    model_arc_probe: s_axis_tdata[33] setup 83.08 -> 90.50 ps, its model arcs unchanged
    model_arc_probe: s_axis_tdata[34] setup 77.93 -> 84.22 ps, its model arcs unchanged
    model_arc_probe: s_axis_tdata[35] setup 91.30 -> 98.72 ps, its model arcs unchanged
    model_arc_probe: s_axis_tdata[35] hold 52.02 -> 52.64 ps, its model arcs changed
    model_arc_probe: s_axis_tdata[36] setup 90.05 -> 96.33 ps, its model arcs unchanged

Disabling the arcs gives the session 6.3 to 7.4 ps more setup slack on the
same five inputs, and the written setup arcs do not change, so the writer
leaves those arcs out. The hold arc of ``[35]`` does change, because the
disabled arcs also change the slews that the writer propagates. At FF the
setup arcs of ``[33]``, ``[35]`` and ``[36]`` stay the same while the
session gains 1.0 to 2.5 ps. No other input moves by 0.5 ps or more.

Two copies of the kit's Liberty were also read in the writer's session in
place of the originals, one without the ``when`` conditions of these arcs and
one with ``combinational_rise`` and ``combinational_fall`` read as
``combinational``. Neither changed the session's timing or the written arc of
``[33]`` (49.78 ps at the smallest slews), so neither property of the arcs is
the cause. The open tools' model writer, tried once in a scratch run on the same
layout and constraints, gives scalar arcs, and under the top every port then
differs from the routed block at SS, by -12 to +44 ps (resets aside), so it
cannot stand in.
The project cannot correct the written model without writing the model
itself, so the miss stays open, and the integration notes (section 8) give
the top the margin to take off these inputs.

6. Top routing trial and the abstract's pins
============================================

The abstract's obstructions cover the pins' own shapes, and on the notch
edge they merge into a strip 77 nm wide on M4 that runs along the whole
column of sample pins. ``scripts/top_trial.tcl`` places the abstract in a
die 30 um larger on every side, puts one top pin for each port on the die's
edges and routes every signal net. On the release-2 abstract the detailed
router, then allowed M2 to M9, stopped after 22 rounds with one violation::

    violation type: Metal Spacing
        srcs: net:s_axis_tdata[48] inst:u_nbc
        bbox = (206.8560, 193.0320) - (206.9400, 193.0560) on Layer M4

The strip is wider than 24 nm, so M4 asks 72 nm of spacing from it, where
the real neighbours of a pin are other pins and wires at 24 nm. In scratch
runs of the same trial, abstracts with less growth (factors 1 and 3) left two
and three such violations, at west and south pins, and one with the exact
shapes everywhere (1.8 million rectangles, 76 MB) routed clean.

``flow/abstract_pins.py`` now replaces the merged obstructions in a window
around each signal pin with the exact shapes on every layer. The window
reaches from the pin to the block's edge and is grown by 0.3 um. The
abstract grows from 13,359 to 17,804 obstruction rectangles (808 kB). The
trial is part of ``make check-views``, on the views and, as its planted
fault, on the abstract with merged obstructions alone, which the views
target keeps in the build folder. The target was run on release-2's layout
with the commit that adds it:

====================================  ===========  ==========  ==========  =========
Abstract                              Nets wired   Violations  Router      Verdict
====================================  ===========  ==========  ==========  =========
merged obstructions (release-2)       242 of 242   1           145 s       FAIL
exact shapes in the pin windows       242 of 242   0           3 s         PASS
====================================  ===========  ==========  ==========  =========

The abstract and GDS checks passed on the new abstract as before, and the
port timing gave the same figures.

The trial was then given a supply grid, 1.6 um M8 and M9 straps every 30 um
that pdngen joins to the block's M7 straps, and signals were held to M2 to
M7 below it. It counts the block's supply straps that get a via from M8,
and takes the router's own check of the whole top, grid included. In a
first attempt with signals allowed on M8, six minimum-step violations of
signal wires on M8 beside the straps were left after 62 rounds. On
release-2's layout:

====================================  ===========  ===========  ==========  =========
Abstract                              Nets wired   Straps       Violations  Verdict
====================================  ===========  ===========  ==========  =========
merged obstructions (release-2)       242 of 242   59 of 59     1           FAIL
exact shapes in the pin windows       242 of 242   59 of 59     0           PASS
====================================  ===========  ===========  ==========  =========


7. Shift-mode models
====================

The views target now also writes a timing model of ``shift`` mode at SS and
at FF, each in a session of its own from the ``shift`` constraints without
driving cells, with its own budget arrival file. ``make check-views`` times
them under the one-instance top against the routed block in ``shift`` mode,
as for ``func``. The target was run on release-2's layout with the commit
that adds it::

    check_port_timing: shift_ss setup: 231 ports compared without CRPR, worst
        +6.42 ps at s_axis_tdata[33], 5 over 2 ps
    check_port_timing: shift_ss hold: 231 ports compared without CRPR, worst
        +1.38 ps at scan_in[13], 0 over 2 ps
    check_port_timing: shift_ff setup: 231 ports compared without CRPR, worst
        +2.16 ps at s_axis_tdata[33], 1 over 2 ps
    check_port_timing: shift_ff hold: 231 ports compared without CRPR, worst
        +1.48 ps at scan_in[13], 0 over 2 ps

The same five sample inputs miss by the same amounts as in ``func``, for the
cause of section 5, and every other port agrees within 1.5 ps. ``scan_en``
is timed against both clocks in ``shift`` mode, and its paths to the other
clock's registers are bounded by the mode's cross-clock exceptions
(``-to``, without clock latency, and no hold check), which no model arc can
carry. Its model slack is 75 to 174 ps above the block's, so it is listed
apart with those exceptions, as the resets are, and not judged. The
integration notes (section 7) tell the top to give it the same exceptions.

8. Release 1.1
==============

The release run release-3 (commit 1f52378) ran the target after sign-off on
the same layout. The trial top level passed on the views (242 of 242 nets,
59 of 59 supply straps, 0 violations) and failed on the merged abstract (1
violation). The abstract and GDS checks passed, and the port timing gave the
figures of sections 4 and 7 in both modes. ``make probe-model-arcs`` on its
views gave the lines of section 5.

9. Release 1.2: registered sample stream
========================================

The cause of section 5 lay as much in the design as in the model writer: the
header count's multiply-by-five adder and its range compare sat between the
sample pins and the first register. Release 1.2 puts a register slice of two
beats at the pins, so every sample input ends at a flop through its load
select, and ``s_axis_tready`` comes from a flop. The new check ``make
check-input-cones`` lists each input's cells up to its first registers and
fails on any cell with an arc from one output pin to another. On release
1.1's hand-off netlist (release-3) it failed on ten inputs, five more than
the port timing had shown, because their adders lie off the worst path::

    check_input_cones: FAIL 10 of 157 ports: m_axis_tready s_axis_tdata[32]
        s_axis_tdata[33] ... s_axis_tdata[40]
    s_axis_tdata[32]   92   27  _48265_ (FAx1_ASAP7_75t_SL CON->SN); _48267_ ...
    m_axis_tready      77   42  _74171_ (FAx1_ASAP7_75t_L CON->SN); ...

``m_axis_tready`` entered the output FIFO's count (``count + push - pop``).
Synthesis turned a multiplexer form of the same count back into an adder
with the pop in its carry, so the decoder now takes a pop off the count one
cycle later, and TREADY only enables registers. On the layout of record-4
the check passes on all 157 inputs and fails on its planted fault (a full
adder after ``s_axis_tdata[32]``), and the port timing agrees within 1.32 ps
everywhere::

    check_input_cones: PASS 157 ports
    check_port_timing: ss setup: 231 ports compared without CRPR, worst
        -1.11 ps at apb_pready, 0 over 2 ps
    check_port_timing: ff hold: 231 ports compared without CRPR, worst
        +1.32 ps at scan_in[14], 0 over 2 ps
    check_port_timing: PASS, every port within 2 ps without CRPR, 2 reset
        ports and 1 ports on exception paths listed apart

The same figures hold in ``shift`` mode. On the new layout the abstract with
merged obstructions alone routed clean in the trial top (242 of 242 nets, 0
violations), so it no longer served as the trial's planted fault. A copy of
the abstract with ``s_axis_tdata[0]`` covered on M3 to M5 takes its place,
and the trial fails on it with one router violation.

10. Open
========

The trial's top places its pins for least wire length and has no logic of
its own, and its grid's drop is not analysed. The model writer still leaves
out output-to-output arcs, which no input cone of the block now holds.
