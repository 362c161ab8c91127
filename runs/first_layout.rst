.. ===========================================================================
.. first_layout.rst: first placement and first routed layout
.. ===========================================================================

=====================================
Run record: first placement and route
=====================================

1. Placement
============

The first run through detailed placement on the full RTL synthesized 41,522
cells (10,085 registers, 32,609 um2 with the macros) and sized the L for 53%
utilization: a bounding box of 321.84 by 253.8 um with the notch corner at
(177.0, 126.9). Utilization over the L was 53.2% at the floorplan.

Placed timing was met at global placement (WNS +7.9 ps) and lost at the scan
stitch (WNS -115.6 ps), because the chain wires load every flop output. With
repair_design alone at detailed placement the run ended between -48 and
-57 ps. A setup repair without remapping was added to the detailed-placement
stage, and the run ended at WNS +19.6 ps and TNS 0, inside the target of
-47 ps. The worst paths by class were the accumulate loop (+33.8 ps, lane
16), the requantizer (+19.6 ps), the sample inputs (+33.3 ps) and the SRAM
reads (+296.9 ps).

2. Routing
==========

The clock tree, routing and ECO stages were added on commit 22e50cd. The
stage figures are given in the following table, with timing from the flow's
own analysis at SS (placement and tree with estimated wires, routing and ECO
with extracted wires).

============================  ==========  ==========  =========================
Stage                         Setup WNS   Hold WNS    Note
============================  ==========  ==========  =========================
detailed placement            +6.0 ps     not timed   TNS 0
clock tree                    +37.5 ps    repaired    TNS 0
global and detailed routing   +40.0 ps    repaired    0 router violations
ECO, extracted                +26.4 ps    +8.7 ps     accumulate loop +94.1 ps
============================  ==========  ==========  =========================

Global routing left 43 gcell edges above the adjusted capacity, each by one
track and all with free tracks, so no edge overflowed. Antenna repair found
nothing.

3. Sign-off groups
==================

The layout groups of the sign-off command were run on this layout, each with
its own output folder. The lines below are from their reports::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    figures: setup_slack_ns=0.029473 hold_slack_ns=0.008495
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed      (1.02% with the M8 feed points)
    PASS  drc          3 of 3 items passed      (drc_violations=0)
    PASS  lvs          7 of 7 items passed

The power check failed on one item: the workload run loaded the image with
``pclk`` at 2.5 ns, faster than its signed-off 10 ns. The configuration now
names the workload run with ``pclk`` at its own period.
