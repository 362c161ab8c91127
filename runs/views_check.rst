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
corner alone. The check failed on the abstract and on the port timing::

    check_abstract: FAIL every signal pin touches its edge: 84, s_axis_tdata[0]
        on M4 at (176.4700, 138.2400), 0.4580 um from the notch edge; ...
    check_port_timing: ss setup: 233 ports compared, worst +392.43 ps at rst_n,
        84 over 2 ps; without CRPR worst +392.43 ps at rst_n, 2 over
    check_port_timing: ss hold: 231 ports compared, worst -30.55 ps at
        scan_out[13], 82 over 2 ps; without CRPR worst +1.16 ps at scan_in[13], 0 over

The GDS check passed, and each check failed on its planted fault.

2. Causes
=========

The port budgets count from the clock arrival at the register nearest the
mean, which a timing model cannot carry. Under the top the constraints find no
register and count the budgets from the clock edge, so every port was off by
the insertion delay at first (372 ps of setup on the inputs at SS).

With that arrival given, the inputs agree within 1.5 ps. The outputs still
read 11 to 31 ps worse under the top at SS, and 6 to 21 ps at FF. Their flat timing credits the common
clock path of the launching register and the reference register as CRPR,
which the model's single clock pin cannot show. With CRPR off on both sides
every output agrees within 1 ps. A register of the chip shares no clock path
with the block beyond its clock pin and gets no such credit, so the model's
figure is the one that the top will see.

The reset inputs are bounded to one ``clk`` period without clock latency, and
their worst flat path ends at the scan bypass of the reset synchronizer. The
model counts their arcs from its clock pin and has no such endpoint, so the
top reads 86 to 392 ps more slack.

The sample-stream pins are placed 0.5 um inside the notch edge by the
floorplan, and the abstract's M4 obstructions lie between 51 of them and the
edge, so the top cannot reach them from the notch.

3. Fix and result
=================

Each corner's model session now writes the early and late arrival of that
register, taken with the budget's driving cells, into
``nemours_bc_<corner>_arrival.tcl``. Under the top every port delay is set
again from it, with the model's clock pin as reference. The models are
unchanged. The worst difference of model and flat slack is given, with the
count of ports over 2 ps, in the following table.

===============  ==============  =================  =================  ====================
Corner, check    Ports           Before             After              After, without CRPR
===============  ==============  =================  =================  ====================
SS setup         149 inputs      +372.2 (149)       -1.3 (0)           -1.3 (0)
SS hold          149 inputs      -314.2 (149)       +1.2 (0)           +1.2 (0)
SS setup         82 outputs      -347.5 (82)        -30.4 (82)         -0.9 (0)
SS hold          82 outputs      +351.6 (82)        -30.6 (82)         -0.7 (0)
SS setup         2 resets        +392.4 (2)         +392.4 (2)         +392.4 (2)
FF setup         149 inputs      +232.8 (149)       -1.5 (0)           -1.5 (0)
FF hold          149 inputs      -197.6 (149)       +1.2 (0)           +1.2 (0)
FF setup         82 outputs      -220.0 (82)        -21.0 (82)         -0.6 (0)
FF hold          82 outputs      +220.6 (82)        -21.0 (82)         -0.4 (0)
FF setup         2 resets        +242.2 (2)         +242.2 (2)         +242.2 (2)
===============  ==============  =================  =================  ====================

Nine ports have no timed path on either side: the two clocks, ``scan_en`` and
``scan_mode`` under case analysis, the unused ``apb_paddr[1:0]`` and the
constant ``m_axis_tdata`` bits 27, 30 and 31.

4. Open
=======

The outputs and the resets stay over the bar of 2 ps, for the causes above,
and the check fails on them. The sample-stream pins need a place on the notch
edge in the floorplan, which takes a new layout. No model is written for
``shift``, and the abstract's obstructions that cover every pin's own shape
were seen but not checked.
