.. ===========================================================================
.. integration.rst: notes for the chip top level
.. ===========================================================================

=============================
Nemours-BC integration notes
=============================

1. Views
========

Nemours-BC is handed over as one hard block, ``nemours_bc``. ``make views``
builds the views from the routed database into ``build/views``, and ``make
check-views`` reads them as the chip's top level would (section 8). No view
is committed. The views are listed in the following table.

=====================  ============================================  ==================================================
View                   File                                          Note
=====================  ============================================  ==================================================
layout                 ``nemours_bc.gds``                            merged with the kit's cells; SRAMs as empty cells
abstract               ``nemours_bc.lef``                            the L as an OVERLAP shape, obstructions on M1 to M7
netlist                ``nemours_bc.v``                              flat, with scan, without fill and tap cells
parasitics             ``nemours_bc.spef``                           extracted once, for both corners
constraints            ``nemours_bc_func.sdc``, ``_shift.sdc``       the block's own modes
timing models          ``nemours_bc_ss.lib``, ``nemours_bc_ff.lib``  ``func`` mode, one corner in each session
shift timing models    ``nemours_bc_shift_ss.lib``, ``_shift_ff``    ``shift`` mode, one corner in each session
budget references      ``nemours_bc_*_arrival.tcl``                  clock arrival that the budgets count from, by model
scan chains            ``nemours_bc_chains.txt``                     flip-flops of each chain in shift order
=====================  ============================================  ==================================================

Each timing model is written in a session that has loaded its own corner's
libraries alone, from a copy of its mode's constraints without
``set_driving_cell``. A driving cell on the clock port would otherwise be
counted into every arc. The constraints source the sign-off command's SDC
helper (``at_mean_arrival``), so a top that reads them needs that helper or
the numbers of the arrival files in its place.

The abstract's obstructions are the block's shapes grown and merged, except
in a window around each signal pin, where they are the block's exact shapes
on every layer. The window reaches from the pin to the block's edge and is
grown by 0.3 um. Merged shapes cover the pins and form strips wider than
24 nm beside them, which need 72 nm of spacing on M4 and M5, and a top
router left a violation at a sample pin with them (section 8).

2. Outline and pins
===================

The block is an L in a bounding box of 321.84 by 253.8 um. The notch of
144.828 by 126.9 um, from (177.012, 126.9) to the north-east corner, is left
to the flow-cell readout controller. The block has no rows, cells, wires or
grid there. The abstract describes the L with two rectangles on the OVERLAP
layer, which the kit's technology LEF carries only as a comment, so the top's
technology LEF must enable that layer. Rows beside the notch end one site
short of it. Each sample pin ends 72 nm short of the notch edge, which no
wire of the block can use.

Every signal pin is listed by group in the following table. Spans are the
pin centres along the edge, in um.

==========================================  =====  ==========  =====  ===============
Pins                                        Count  Side        Layer  Span
==========================================  =====  ==========  =====  ===============
``s_axis_tvalid``, ``tlast``, ``tready``        3  notch edge  M4     127.9 to 128.9
``s_axis_tuser[16:0]``                         17  notch edge  M4     129.5 to 137.7
``s_axis_tdata[63:0]``                         64  notch edge  M4     138.3 to 170.8
``m_axis_tdata[31:0]``                         32  south       M5     41.9 to 94.4
``m_axis_tvalid``, ``tready``, ``tlast``        3  south       M5     93.2 to 93.8
``scan_en``, ``scan_mode``                      2  west        M4     60.8, 103.9
``scan_in[15:0]``, ``scan_out[15:0]``          32  west        M4     13.6 to 244.7
``clk``, ``rst_n``                              2  west        M4     124.0 to 124.1
``apb_*``                                      85  west        M4     134.9 to 244.9
``pclk``, ``presetn``                           2  west        M4     143.1 to 143.2
``VDD``, ``VSS``                                2  top         M7     straps, 10.8 um pitch
==========================================  =====  ==========  =====  ===============

3. Clocks and resets
====================

``clk`` is shared with the chip's LPDDR4X-4266 controller and runs at
937.5 ps with 30 ps of setup and 8 ps of hold uncertainty. ``pclk`` runs at
10 ns and is asynchronous to ``clk``. The clock insertion delay from each pin
to the block's registers is given in the following table, for the chip's
clock balancing. Skew is the spread of arrivals over all registers of the
clock.

=====  ======  ================  =========  ==========================
Clock  Corner  Mean latency, ps  Skew, ps   SRAM clock pins, mean, ps
=====  ======  ================  =========  ==========================
clk    SS      345.6             14.7       280.6
clk    FF      212.4             16.0       175.9
pclk   SS      159.8             22.1       \-
pclk   FF      97.5              12.8       \-
=====  ======  ================  =========  ==========================

The figures come from ``make check-clocks`` in the whole run record-5
(commit 23a0b84). The SRAM clock pins are driven ahead of the registers, by
65 ps on average at SS and 37 ps at FF, which covers the hold time of their
inputs. The register slice's 167 flops at the sample pins are clocked at
347.0 ps at SS and 212.8 ps at FF on average, within 4.1 ps of each other. Both resets are active low and may be
asserted at any time. Each is synchronized inside the block, and the
interface specification (section 5) gives what a reset of one domain does.

4. Port budgets
===============

Port budgets count from the mean clock arrival at the block's registers, so
a top that balances its own registers to that arrival meets them. Every
input sees a BUFx2 driver and every output a 5 fF load. The budgets are
listed in the following table.

=====================================================  ======  =====  ===========  ============
Ports                                                  Clock   Mode   Input delay  Output delay
=====================================================  ======  =====  ===========  ============
``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``   clk     func   420 ps       \-
``s_axis_tvalid``                                      clk     func   420 ps       \-
``s_axis_tready``                                      clk     func   \-           420 ps
``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``  clk     func   \-           375 ps
``m_axis_tready``                                      clk     func   420 ps       \-
``apb_*``                                              pclk    func   4.5 ns       4.5 ns
``scan_*`` of chains 0 to 14, ``scan_en``              clk     func   420 ps       420 ps
``scan_in[15]``, ``scan_out[15]``                      pclk    func   420 ps       420 ps
every port but the resets                              both    shift  4.5 ns       4.5 ns
``rst_n``, ``presetn``                                 \-      func   937.5 ps     \-
``rst_n``, ``presetn``                                 \-      shift  10 ns        \-
=====================================================  ======  =====  ===========  ============

The reset bounds are maximum delays without clock latency (section 7).

Every sample input (``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``,
``s_axis_tvalid``) ends at a flop of the register slice, which stands in a
strip of rows along the notch edge beside the pins, and ``s_axis_tready``
comes from a flop there. ``make check-input-cones`` shows that no input of
the block passes a cell with an output-to-output arc on its way to its first
registers. The slice's constraints at the pins, as the timing models give
them relative to the edge at the ``clk`` pin for the smallest slews, are
listed in the following table. The budgets above count from the mean clock
arrival at the registers (section 3), which lies later than the pin by the
latency, so a top balanced to that arrival meets them with the margins of
the sign-off run.

======  ==========================  ==========================  ============================
Corner  Setup at the 83 inputs, ps  Hold at the 83 inputs, ps   ``s_axis_tready`` from clk
======  ==========================  ==========================  ============================
SS      -75.5 to -12.9              175.7 to 216.4              491.5 ps
FF      -88.5 to -59.7              144.8 to 163.4              285.1 ps
======  ==========================  ==========================  ============================

A beat accepted at the port reaches the front end one cycle later than
without the slice, and the slice holds up to two accepted beats while the
front end takes none (the interface specification, section 2.3). A top that
counts beats in flight must count those two.

5. Power and IR drop
====================

The block's supply pins are its M7 straps (VDD and VSS, 0.544 um wide at a
10.8 um pitch). M8 and M9 belong to the chip. The static IR-drop limit of 3%
per rail is the block's own. It is met with ideal supply at the points where
the chip's M8 straps cross the block's M7 straps, taken as one VDD and one
VSS crossing every 30 um in both directions, so the chip must give at least
that. The chip's own grid drop adds to the block's and must be budgeted at
the top level. Each 256x256 macro is taken at 4 mW and the 64x256 at 1.5 mW.

The static drop in record-5 (commit 23a0b84) was 0.83% on VSS, worst at a
clock buffer at (159.4, 94.0) um, and 0.60% on VDD, with feed points every
30 um. Power on the workload run (two 24-timestep chunks with the weights
preloaded, 599 us) at each corner is given by kind in the following table.
TT is the sign-off command's own figure; SS and FF come from the same check
run at those corners (``make power-corners``) on the same layout. Leakage is
counted in the other columns too.

======  =========  ==========  =========  ====================  ===========
Corner  Total, mW  SRAM, mW    Clock, mW  Registers, logic, mW  Leakage, mW
======  =========  ==========  =========  ====================  ===========
TT      52.8       39.0        4.9        8.9                   1.3
SS      50.4       39.0        3.9        7.4                   1.7
FF      56.8       39.0        6.5        11.3                  1.3
======  =========  ==========  =========  ====================  ===========

Against release 1.2 (53.8, 51.3 and 58.2 mW), the clock tree's smaller
leaf buffers take 0.9 mW off at TT, and the 4,953 fewer hold buffers less
than 0.1 mW.

The SRAM figure is the same at every corner, because the macros have one
typical view, so it is an estimate at SS and FF.

6. Test
=======

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``:
chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. No chain crosses between
the clocks, and each chain inverts, because the kit's scan flop has only an
inverted output. ``scan_mode`` must be 1 during shift and capture, where it
bypasses both reset synchronizers, and 0 in use. ``scan_en`` selects shift.

The chains hold 678 flip-flops (chain 0) or 677 (chains 1 to 14) on
``clk`` and 93 on ``pclk``. Each is stitched by location after placement
and ordered again once the clock tree stands, so that 8,712 of the 10,233
hops between flip-flops join two flip-flops of the same clock-tree leaf.
``nemours_bc_chains.txt`` gives each chain's clock and length and its
flip-flops from ``scan_in`` to ``scan_out`` (the pattern generator needs
this order), and ``make scan-sim`` shifts a pattern through every chain of
the routed netlist with that file.

In shift both clocks run at 10 ns (the ``shift`` constraints), in any phase
to each other. In capture the crossings between ``clk`` and ``pclk`` have no
hold check, so the pattern generator must mask every capture across the two
clocks, or the clocks must be pulsed one at a time in capture. ``scan_en``
must have settled before the first capture edge of either clock.

7. Exceptions left out of the timing models
===========================================

Each timing model is written from its mode's constraints, and every
exception with ``-through`` or ``-to`` is left out of it. ``make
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
shift  ``clk`` to ``pclk``, at most one shift period       ``scan_en`` is the only port on these paths,
       without clock latency, and no hold check            because it is timed against both clocks. The
                                                           shift model times its paths to the other clock
                                                           as ordinary setup and hold checks, 75 to 174 ps
                                                           apart from the block's own timing, so the top
                                                           must give ``scan_en`` the same exceptions.
shift  ``pclk`` to ``clk``, the same                       The same.
=====  ==================================================  ==================================================

The resets ``rst_n`` and ``presetn`` are bounded to one ``clk`` period
(937.5 ps) by a max-delay exception with ``-ignore_clock_latency``, which no
arc of a timing model can carry. Their slack under the top is therefore not
compared with the block's. The top must bound each reset wire up to the block
pin, and leave for the block the delay from the pin to its synchronizer that
is given in the following table. The delays are those that ``make
check-views`` gave on the routed block of record-5 (commit 23a0b84), with the
budget's driving cell at the pin and its own delay left out.

=========  ==============================================  ========  ========
Pin        Synchronizer flops                              SS, ps    FF, ps
=========  ==============================================  ========  ========
rst_n      ``u_core_reset.u_stage0`` and ``u_stage1``      33.1      17.4
presetn    ``u_apb_reset.u_stage0`` and ``u_stage1``       35.7      17.8
=========  ==============================================  ========  ========

``make check-views`` fails on any input that reaches an asynchronous register
pin without such an exception.

8. Checks of the views and what was not checked
===============================================

``make check-views`` reads the abstract with the kit's technology LEF and the
OVERLAP layer enabled, and compares its outline and every pin (name, layer,
shape and side) with the routed database and the netlist's ports. It checks
that the GDS has ``nemours_bc`` as its top cell, the abstract's outline and a
label on every pin. It times each model under a one-instance top with the
port budgets of its mode, and compares every port's setup and hold slack with
the block's own routed timing in that mode and corner. Every port must agree within 2 ps. The
comparison is made without common-path pessimism removal on both sides,
because a port path at the top shares no clock path inside the block with
the budget's reference. The block's own outputs gain up to 31 ps (SS) of
such credit in its sign-off timing, which the top does not see. The check
fails on a planted fault of each kind (a moved pin, a dropped arc, a reset
without its bound, an obstruction in front of a sample pin).

A trial top level then places the abstract in a die 30 um larger on every
side, with one top pin for each port on the die's edges and a grid of 1.6 um
M8 and M9 straps every 30 um, which pdngen joins to the block's M7 straps.
Every signal net is routed on M2 to M7 with the kit's technology LEF. The
trial passes with all 242 nets wired to the block's pins, each of the 59
supply straps of the block joined by a via, no violation in the router's
check of the whole top and no wiring fault. It is also run on a copy of the
abstract whose first sample pin is covered by obstructions on M3 to M5, on
which it must fail. On release 1.0's layout the abstract with merged
obstructions alone left one spacing violation on M4 at
``s_axis_tdata[48]``, which the pin windows removed.

``make flat-top-timing`` times the block's netlist and SPEF flat inside the
routed trial top, once with the top's nets as bare joins and once with
their extracted wires. On record-5's layout hold at FF moved by less than
0.01 ps in every class but the ports, which gained up to 17.4 ps from the
trial's wires. At SS, the 361 endpoints whose setup moved by more than 1 ps
all have their worst path in the top from a port (``apb_paddr[14]``,
``m_axis_tready`` and the sample inputs, up to 200.7 ps at the slice's
valid flags, which the trial's wires from the die's edge add), and no path
between the block's registers moved. The trial top has no clock tree, flops or logic of
its own, so this says nothing of a real top's clock paths.

Every port agrees within 2 ps in both modes at SS and FF in the whole run
record-5: 231 ports are compared in each mode and corner, the worst by
1.11 ps (``scan_in[14]``, hold at FF), and the two resets and, in ``shift``,
``scan_en`` are listed apart (section 7). Release 1.1 failed this check on
``s_axis_tdata[32]`` to ``[36]``, whose paths ran through the header
arithmetic of the front end and a full adder's output-to-output arc, which
the model writer leaves out (``make probe-model-arcs`` shows the writer's
omission). The sample stream now ends at the register slice at the pins, and
``make check-input-cones``, which runs first in ``make check-views``, lists
every input's cells up to its first registers and fails on any cell with an
arc from one output to another. On release 1.1's netlist it fails on ten
inputs (``s_axis_tdata[32]`` to ``[40]`` and ``m_axis_tready``, whose FIFO
count had the same kind of adder), and on this release it passes on all 157
inputs. No margin on any port is needed at the top.

The SRAM macros have a typical view only, derated by 10% at SS and FF. Every
figure that rests on them is an estimate: paths through the macros in the
timing models, the macros' power and the IR drop.

The following were not checked: flat timing of the block inside a real chip
top level with its own clock tree, antenna ratios of top nets that end on the block's pins (the
abstract carries no antenna values), current density, the drop in the top's
own grid, and the block's GDS against a chip-level DRC deck with the readout
controller in the notch.

9. Release 1.4.1 (ECO 1) and the spare cells
=============================================

9.1 Telling the two apart
-------------------------

Release 1.4 and release 1.4.1 (ECO 1) share their base layers, outline,
pins, clock tree and timing arcs to within the figures of section 8. They
differ in two places (Nemours-BC interface specification, sections 3.1 and
4.2), given in the following table.

======================  ===============================  ===============================
Item                    Release 1.4                      Release 1.4.1 (ECO 1)
======================  ===============================  ===============================
APB read of 0xC008      PSLVERR, PRDATA 0                ID, 0x4E421401
APB write to 0xC008     PSLVERR, no effect               PSLVERR, no effect
quality                 ``min(255, floor(margin/16))``   ``min(255, floor(margin/8))``
======================  ===============================  ===============================

Software reads 0xC008 once after reset: PSLVERR means release 1.4 and its
quality calibration, 0x4E4214NN means release 1.4 with metal revision NN.
A receiver that turns quality into a probability needs the calibration of
the revision it reads; the base calls and every other field are the same.

9.2 Views of ECO 1
------------------

``make eco1`` builds ECO 1's layout in ``build/eco1`` from release 1.4's
routed database, and ``make eco1-views`` builds its views in
``build/eco1/views`` and checks them as section 8 describes. The abstract,
pins and timing arcs are checked again rather than taken over, since the
routes of 146 nets changed. In record-9 every port of the views agreed with
the routed layout within 1.87 ps, as release 1.4's within 1.88 ps.

9.3 Spare cells
---------------

Release 1.4 carries 56 islands of spare cells on a 28 um grid over the
rows of both legs, so that every placed cell has an island within about
20 um (``runs/spares.rst`` gives the reach of each kind and the picture).
Each island holds two NAND2x1, two NOR2x1, two INVx1, one each of AOI21x1,
OAI21x1, XOR2x1, XNOR2x1, BUFx2, BUFx4 and DFFHQNx1, all RVT, and a TIELOx1
whose net (``spare_NNN_tie_lo``) ties every input low, the flip-flop's CLK
among them. Cells are named ``spare_NNN_<cell>_<n>``; a cell is free when
its output is on no net. The gates are held from repair (dont_touch) and
fixed in place.

A later ECO uses them as ECO 1 does (``eco/eco1/README.rst``):
synthesize the changed RTL, take the changed registers' cones from that
netlist, map them onto free spares (``scripts/eco_patch.py``), rewire in
metal and route the changed nets. A flip-flop that the change needs is a
spare DFFHQNx1 whose CLK is joined to the nearest ``clk`` leaf net; the
frozen check then lists it as an added sink of the clock tree, which that
ECO's configuration must name. ECO 1 used 64 of the 672 spare gates (18 of them buffers) and no
flip-flop; the spares left free, by island, are in ECO 1's report.

10. Release 1.5
===============

Release 1.5 takes ECO 1's function into the RTL and is laid out anew from
it. For the chip's top level it replaces release 1.4 and 1.4.1 in place:
the outline, pins and pin order are release 1.4's, which the sign-off's
``frozen`` check held against release 1.4's final DEF in record-13 (ports,
pins, pin order and outline, 4 of 4), and the top changes nothing at the
pins. Every view is new and must be taken from release 1.5's build, since
the cells, wires and timing arcs inside the block changed; ``make
check-views`` found every one of the 231 ports of the models within 1.44
ps of the routed layout in record-13.

10.1 ID register and quality
----------------------------

The ID register at 0xC008 reads 0x4E421500: 0x4E42, then 0x15 for the base
layers' release and 0x00 for the metal revision. It is read-only; a write
ends with PSLVERR and has no effect, and 0xC00C and the other unmapped
addresses end with PSLVERR as before. The quality field is
``min(255, floor((L[best] - second) / 8))``, ECO 1's calibration, with the
difference at 25 bits. Software tells the three designs apart by a read of
0xC008, as in the following table.

=================  ======================  ===============================
Release            Read of 0xC008          Quality
=================  ======================  ===============================
1.4                PSLVERR, PRDATA 0       ``min(255, floor(margin/16))``
1.4.1 (ECO 1)      0x4E421401              ``min(255, floor(margin/8))``
1.5                0x4E421500              ``min(255, floor(margin/8))``
=================  ======================  ===============================

A receiver that turns quality into a probability uses the calibration of
the value it reads; 1.4.1 and 1.5 share theirs.

The window keeps its staging register through both resets, and the core
reset's flag (STATUS.CORE_RESET) is cleared only by an acknowledge that the
APB side gives to the current reset (Nemours-BC interface specification,
sections 4.3, 4.4 and 5.2). A driver that loads rows repeats a window write
that ended with PSLVERR after a core reset by itself, without the row's
earlier words, and finds CORE_RESET at 1 within 7 ``pclk`` cycles of the
fall of ``rst_n``. Releases 1.4 and 1.4.1, and release 1.5's earlier
layout of commit 436d498, which this one replaces with the same ID, clear
the staging register at a core reset, so a driver for them repeats such a
row from word 0.

10.2 Clocks, power and spares
-----------------------------

In record-13 ``clk`` reaches the registers at a mean of 342.0 ps at SS and
213.7 ps at FF, with a skew of 20.8 and 20.5 ps; ``pclk`` at 175.3 and
108.2 ps, with 22.2 and 12.3 ps (the layout of 436d498, record-12, gave
``pclk`` 210.8 ps at SS; the APB ports' budgets of 4.5 ns take either with
the sign-off's ``slack`` and ``clocks`` checks passing). A top that
balances its clock against the block takes these figures or the arrival
files of the views. Power at TT on the workload is 52.82 mW (clock 4.90
mW, SRAM macros 39.02 mW), and the worst static drop 1.37% on VDD, at a
clock branch driver beside the clock feeder of ``u_act_store.u_cbuf1_lo``
at (121.1, 105.0) um, within the block's 3%. The block carries 55 islands
of spare cells of section 9.3's mix on the same grid (56 in release 1.4),
every kind within 20.5 um of every placed cell; all are free, with their
inputs tied low. A later metal-only change uses them with ``make eco`` (``eco/README.rst``).
