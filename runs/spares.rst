.. ===========================================================================
.. spares.rst: spare-cell islands of release 1.4
.. ===========================================================================

======================================
Run record: spare cells of release 1.4
======================================

Release 1.4 places 56 islands of spare cells after global placement, 52 on
a 28 um grid over the standard-cell rows and 4 where a placed cell was left
more than 20 um from an island. An island holds 13 RVT cells and a TIELOx1
that ties every input low, the flip-flop's CLK among them. Its outputs are
open. The figures below come from ``make spare-report`` on record-6's
layout (commit da5719a; the final DEF is trial s4's of ``closure.rst``,
section 7.2, byte for byte). On record-8's layout, release 1.4's, the
report gave the same figures by kind, and 3,192 cells for ``spare_020``.

1. Islands
==========

The islands are shown in the following picture (``make spare-picture``),
each framed in red and numbered, with the other standard cells drawn pale.

.. image:: layout_spares.png

The placed cells crowd the middle of the west leg and the channel beside
the weight banks, while the grid places islands at the same pitch over the
sparse margins and the channels between macros. Counted by nearest island,
a quarter of the islands are nearest to 6 placed cells or fewer and the
median island to 224, against 3,191 for ``spare_020`` in the middle.

2. Cell mix by unit
===================

Each combinational gate of the synthesized netlist is given to the unit of
the register, macro input or output port that it reaches through the
fewest gates, and is shared evenly where units tie. The counts by kind are
given in the following table for the ten most frequent kinds, as
``scripts/spare_mix.py`` writes it with its ``--rst`` option from the
synthesized netlist. The last column is the share of gates whose kind has a
spare.

==============  ====  ====  ====  ====  ====  =====  ====  =====  ===  =====  =====  =====  =============
Unit             INV  AO32    FA  AND2  NOR2  AO332  AO21  OA332  OR2  AO221  Other  Total  Spare kinds %
==============  ====  ====  ====  ====  ====  =====  ====  =====  ===  =====  =====  =====  =============
u_mac_array     3491  1291  2141  1072   368    302   638    360  459     75   2294  12491           35.9
u_requant       2051   722   768   402    47    341   217    398  266     34   1080   6326           38.7
u_act_store      973   856   256    76    35    252    18     12   27    505    616   3625           29.5
u_weight_store   324   843     0    40    17    307    40      0   14    147    236   1968           18.8
u_frontend       582   166   139   126    58     68    82     72   44      9    486   1832           43.5
u_sequencer      471    72     4   151   103     10    75     11   68     18    540   1522           56.1
u_squeeze        149    20    67    58  1060      0     7      0   19      1     68   1449           84.6
u_decoder        474   119    20    17    66     14    22    203   22     12    425   1393           41.7
u_apb_regs       181   133     0    48     2      1     3      0    2      2     37    408           46.0
u_sample_slice   125    85     0     3    31      0    50      0    1      0     85    379           41.2
u_core_reset       1     0     0     0     0      0     0      0    0      0      1      2           54.5
u_apb_reset        1     0     0     0     0      0     0      0    0      0      1      2           54.5
outputs           66     0     0     0     0      0     0      0    0      0     19     85          100.0
design          8887  4307  3395  1991  1787   1295  1152   1056  921    803   5887  31481           38.9
==============  ====  ====  ====  ====  ====  =====  ====  =====  ===  =====  =====  =====  =============

The kinds of the spare mix make up 38.9% of the 31,481 gates, and 87% of
that share is INV and NOR2 (u_squeeze alone has 1,060 NOR2). NAND2,
AOI21, OAI21, XOR2 and XNOR2 together are 1,453 gates (4.6%). AO32, FA,
AND2, AO332, AO21 and OA332 are 41.9% of the gates and have no spare of
their kind, so a fix that changes one of them is built from two or more
spares. A full adder takes an island's XOR2 and XNOR2 for its sum alone.
The datapath units (u_mac_array, u_requant) hold 60% of the gates, and
u_weight_store is the unit least served by the mix (18.8%).

3. Spare report
===============

``make spare-report`` reads ``final.odb`` with ``final.spef`` at TT (0.7 V)
with the ``func`` constraints and the clock propagated. A spare is in use
once its output drives a net. The report fails on an open spare input, on
an input of a free spare that is off the tie nets, and on a kind whose
farthest placed cell is more than 25 um from a free spare of that kind
(fill, taps and spares excluded, centre to centre). The figures by kind are
given in the following table.

==========  =====  ========  ==========  ===========  ================
Kind        Count  Area um2  Leakage nW  Farthest um  Farthest cell
==========  =====  ========  ==========  ===========  ================
AOI21x1        56      6.53        7.06         20.7  ``input5773``
BUFx2          56      4.08        7.48         20.2  ``input5773``
BUFx4          56      5.72       12.97         20.6  ``input5773``
DFFHQNx1       56     16.33       13.77         21.2  ``input5773``
INVx1         112      4.90        5.97         20.4  ``input5773``
NAND2x1       112      9.80        6.04         20.1  ``_062786_``
NOR2x1        112      9.80       12.03         19.9  ``input5773``
OAI21x1        56      6.53        3.85         21.0  ``input5773``
TIELOx1        56      2.45        0.09         \-    \-
XNOR2x1        56      9.80       12.57         20.0  ``input5773``
XOR2x1         56      9.80       11.54         20.7  ``_049185_``
All           784     85.73       93.38
==========  =====  ========  ==========  ===========  ================

``input5773`` is an input buffer at the west edge. No spare is in use on
this layout, and the report closed with::

    spare_report: PASS 56 islands, every free spare tied, every kind within 25.0 um

The spare flip-flops have their clock tied low, so their clock power is
zero: no clock cell serves them, and their CLK pins do not switch. On the
trial layouts of ``closure.rst``, section 7, clocked on a branch of their
own, they cost 71.0 uW of internal power and 317.9 uW in 28 clock cells,
4.9% of the clock network, and 1,110 more hold buffers; in the control
branch, 70 more hold buffers and 0.4 points of SLVT share. An ECO that
needs a flip-flop joins its CLK to the nearest ``clk`` leaf net in metal.
The clock network of the whole design takes 6,291.6 uW in this report (TT,
the timer's default activity).

The same target runs the report once on a copy of the layout whose
``spare_013_nand2x1_0`` has its A input taken off the tie net, and once on
the layout with a bar of 10 um. Both failed as they must::

    spare_report: spare_013_nand2x1_0 has A on no net
    spare_report: FAIL 1 problem in 56 islands
    spare_report: FAIL 10 problems in 56 islands

4. Not checked
==============

The distances are straight lines between cell centres, not routed lengths,
and the mix is read from the synthesized netlist, not from the layout with
its buffers and resized cells. Power is given at TT alone. The spares'
inputs and clocks are tied, so their figures do not depend on the timer's
default activity; the clock network's figure does.
