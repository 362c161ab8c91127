.. ===========================================================================
.. integration.rst: notes for the chip top level
.. ===========================================================================

=============================
Nemours-BC integration notes
=============================

1. Views
========

Nemours-BC is handed over as one hard block, ``nemours_bc``. The views are
built by ``make views`` from the routed database and are listed in the
following table.

=====================  ============================================  ==========================================
View                   File                                          Note
=====================  ============================================  ==========================================
layout                 ``build/views/nemours_bc.gds``                merged with the kit's cell and macro views
abstract               ``build/views/nemours_bc.lef``                L outline with an OVERLAP shape
netlist                ``build/views/nemours_bc.v``                  flat, with scan
parasitics             ``build/views/nemours_bc.spef``               extracted from the routed database
constraints            ``build/views/nemours_bc_func.sdc``           and ``nemours_bc_shift.sdc``
timing models          ``build/views/nemours_bc_ss.lib``             and ``nemours_bc_ff.lib``, one corner a run
=====================  ============================================  ==========================================

The SRAM macros have typical Liberty only, so the timing models rest on a
derated typical view and are estimates for paths through the macros.

2. Outline and pins
===================

The block is an L. Its bounding box has a notch of 0.45 of the width and half
the height at the north-east corner, which is left to the flow-cell readout
controller. The block has no rows, cells, wires or grid in the notch, and the
abstract covers only the L. The sample stream pins lie on the notch's
vertical edge, the base-call pins on the south edge, and APB, the clocks, the
resets and the scan pins on the west edge.

3. Clocks and resets
====================

``clk`` is shared with the chip's LPDDR4X-4266 controller and must arrive at
937.5 ps with 30 ps of setup and 8 ps of hold uncertainty. ``pclk`` runs at
10 ns and is asynchronous to ``clk``. Port budgets count from the mean clock
arrival at the block's port registers. Both resets are active low and may be
asserted asynchronously. Each is synchronized inside the block.

4. Power
========

The block's supply pins are its M7 straps (VDD and VSS). M8 and M9 belong to
the chip. The static IR-drop limit of 3% per rail is the block's own, with
ideal supply at the points where the chip's M8 straps cross the block's M7
straps, taken at one pair every 30 um. The chip's own grid drop adds to it
and must be budgeted at the top level. Each 256x256 macro is taken at 4 mW
and the 64x256 at 1.5 mW.

5. Test
=======

The block has 16 scan chains, 15 on ``clk`` and one on ``pclk``, between
``scan_in[i]`` and ``scan_out[i]``. ``scan_mode`` must be 1 during shift and
capture and 0 in use. ``scan_en`` is the shift enable. In shift both clocks
run at 10 ns, with 4.5 ns budgets on the scan ports.

6. Exceptions left out of the timing models
===========================================

The timing models are written from the ``func`` constraints, and every
exception with ``-through`` or ``-to`` is left out of them. ``make
check-views`` lists these exceptions from both modes and finds the paths of
the routed block that each one covers, and which of them start or end at a
port. The exceptions are given with their effect at the top level in the
following table.

=====  ==================================================  ==================================================
Mode   Exceptions                                          Effect at the top level
=====  ==================================================  ==================================================
func   ``clk`` to ``pclk``, at most one ``clk`` period     None. Only paths inside the block cross between
       without clock latency, and no hold check            the clocks, and the models contain no such path.
func   ``pclk`` to ``clk``, the same                       None, as above.
shift  ``clk`` to ``pclk``, at most one shift period       No model is written for ``shift``, so the top
       without clock latency, and no hold check            cannot time shift mode from the views.
                                                           ``scan_en`` is the only port on these paths,
                                                           because it is timed against both clocks.
shift  ``pclk`` to ``clk``, the same                       The same, and a top that times shift mode flat
                                                           must give ``scan_en`` the same bound.
=====  ==================================================  ==================================================

The resets ``rst_n`` and ``presetn`` are bounded to one ``clk`` period
(937.5 ps) by a max-delay exception with ``-ignore_clock_latency``, which no
arc of a timing model can carry. Their slack under the top is therefore not
compared with the block's. The top must bound each reset wire up to the block
pin, and leave for the block the delay from the pin to its synchronizer that
is given in the following table. The delays were taken on the routed block
with the budget's driving cell, whose own delay is left out.

=========  ==============================================  ========  ========
Pin        Synchronizer flops                              SS, ps    FF, ps
=========  ==============================================  ========  ========
rst_n      ``u_core_reset.u_stage0`` and ``u_stage1``      90.1      45.5
presetn    ``u_apb_reset.u_stage0`` and ``u_stage1``       43.9      22.2
=========  ==============================================  ========  ========

``make check-views`` fails on any input that reaches an asynchronous register
pin without such an exception.
