.. ===========================================================================
.. README.rst: ECO 1 (release 1.4.1), its function, layout and checks
.. ===========================================================================

==========================
ECO 1 (release 1.4.1)
==========================

1. Change
=========

ECO 1 is a metal-only change of release 1.4. It changes two things, as given
in the following table. Every other field and the order of the base-call
stream, and every other APB address, behave as in release 1.4.

=======================  ===================================  ===================================
Item                     Release 1.4                          ECO 1
=======================  ===================================  ===================================
quality                  ``min(255, floor(margin / 16))``     ``min(255, floor(margin / 8))``
APB 0xC008               PSLVERR, as an unmapped address      ID, read-only, reads 0x4E421401
write to 0xC008          PSLVERR                              PSLVERR, no effect
=======================  ===================================  ===================================

The margin is ``L[best] - second``, taken at 25 bits (Nemours-BC design
specification, section 2.5). The ID fields are given in the Nemours-BC
interface specification, section 4.2.

ECO 1 lives beside the release sources as patches. ``make eco1-src`` copies
``rtl/``, ``model/`` and ``tb/`` to ``build/eco1/src/`` and applies the
three patches there, and the sign-off configuration
``signoff/nemours_bc_eco1.toml`` reads the design through
``eco/eco1/design.json``, which names those copies and the ECO 1 vectors.

2. Files
========

The files of the function side are listed in the following table.

======================  ==================================================================
File                    Contents
======================  ==================================================================
``rtl.patch``           quality divisor of ``nbc_ctc_decoder``, ID decode in ``nbc_apb_regs``
``model.patch``         quality divisor of the reference model (the model has no registers)
``tb.patch``            testbench additions, listed below
``gen_cases.py``        ECO 1 vectors: the release generator run with the patched model,
                        plus the quality case
``cases/``              the generated vectors and their README
``design.json``         as the release one, with the patched copies, ``eco/eco1/cases`` and
                        ``+cases=eco/eco1/cases/`` on every run
``function.mk``         the targets below, included by the main Makefile
======================  ==================================================================

The testbench keeps its twelve runs. Its additions are folded into
existing runs as given in the following table.

====================  ===========================================================================
Run                   Addition
====================  ===========================================================================
``apb``               ID read at 0xC008 and with ``paddr[1:0]`` of 1 and 3, three writes to ID
                      (all ones, the inverse of the ID, 0) that must end with PSLVERR and PRDATA
                      0 and leave ID, CTRL and STATUS alone, ID read with ENABLE set, and a read,
                      a write and a second read of 0xC00C that must end with PSLVERR.
                      0xC008 leaves the list of unmapped addresses and 0xC010 takes its place.
``core_reset``        ID read while the core is in reset
``apb_reset``         ID read in the first cycles after an APB reset
``short``             the quality case after the T = 1 and T = 2 chunks
every run             expected beats from ``eco/eco1/cases``, so every base's quality is ECO 1's
====================  ===========================================================================

3. Targets
==========

The targets of ``function.mk`` are given in the following table. Each one
that needs the copies runs ``eco1-src`` first.

======================  ==========================================================================
Target                  Action
======================  ==========================================================================
``eco1-src``            patched copies in ``build/eco1/src``, made again when the sums of the
                        release sources or the patches change; fails on a rejected hunk,
                        on fuzz and on an offset
``eco1-cases``          rewrites ``eco/eco1/cases`` with the patched model (about 25 s)
``eco1-cases-check``    fails if ``eco/eco1/cases`` differs from a fresh generation, then
                        shows that the comparison fails on a changed quality beat
``eco1-function``       sign-off of lock, design, bench, coverage and mutants into
                        ``build/signoff_eco1_function``
``eco1-bench-short``    sign-off of lock, design and bench into ``build/signoff_eco1_bench``
``eco1-tell-apart``     the release bench on the ECO 1 RTL and the ECO 1 bench on the release
                        RTL, which must fail, and the ECO 1 bench on the ECO 1 RTL, which must
                        pass; logs in ``build/eco1/tell_apart``
======================  ==========================================================================

4. Results
==========

4.1 Sign-off of the function
----------------------------

``make eco1-function SIGNOFF_J=4`` took 727 s (mutants 724 s of it). A
second run with the final sources took 834 s on a busier host and gave the
same verdicts and figures, with 35.9 s of simulation. The first ended with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 189 s
    PASS  coverage     3 of 3 items passed, 195 s
    PASS  mutants      2 of 2 items passed, 724 s
    SIGNOFF PARTIAL nemours_bc_eco1 (not signed off): 5 passed; ...

Its figures are given in the following table.

====================================  ====================================
Figure                                Value
====================================  ====================================
bench runs                            12 of 12 pass
cycles per timestep (workload)        961
simulation of the 12 runs             36.4 s (bar 40 s)
line coverage                         99.66 % (1,179 of 1,183)
branch coverage                       99.52 % (413 of 415)
mutants, all                          29 of 30 caught, 1 proved equivalent
mutants, control                      18 of 20 caught, 1 proved equivalent
====================================  ====================================

The uncovered lines are 292 to 296 of ``nbc_apb_regs.sv``, a window
access that the APB side abandons while the core performs it, outside the
patched logic. No mutant of this draw falls in the patched lines. The three
survivors are in modules that ECO 1 leaves unchanged:
``u_weight_store.window_read`` (a constant bit in the window write
condition), ``u_sequencer.slot[1]`` and ``u_requant.result_to_gate`` stuck
at 1. They are the three survivors for which ``make prove-mutants`` holds
proofs on the release RTL; the proofs were not run again on the ECO 1
copies.

4.2 Benches told apart
----------------------

``make eco1-tell-apart`` took 15 s. The release bench with the release
vectors fails on the ECO 1 RTL in the workload run, at the first base, whose
quality is 0x10 where release 1.4 gives 0x08. The target checks that the
two beats differ in bits 23:16 alone::

    BENCH FAIL workload: output beat 0, chunk 0: expected tlast=0 tdata=0x0208b527, seen tlast=0 tdata=0x0210b527 (at 125795000 ps, clk cycle 134109)

The ECO 1 bench with the ECO 1 vectors fails on the release RTL in the apb
run, at its first ID read::

    BENCH FAIL apb: register read at 0xc008 ended with PSLVERR (at 245000 ps, clk cycle 261)

The ECO 1 bench passes its apb, short and workload runs on the ECO 1 RTL.

4.3 Changes of the patched logic
--------------------------------

Because no mutant of the draw fell in the patched lines, each change in
the following table was made once by hand in a copy of the ECO 1 RTL and
run with the ECO 1 bench and vectors. Every one failed. These runs are not
repeated by any target.

================================================  ======  ==================================================
Change                                            Run     First failure
================================================  ======  ==================================================
margin shifted by 4 (release divisor)             short   beat 2, quality 0x03 where 0x06 is expected
saturation from margin bit 9 (a margin of 4,096)  short   tag 49b6 (margin 2,048), quality 0x00 for 0xff
ID term left out of the error decode              apb     read at 0xc008 ended with PSLVERR
ID writes answered without error                  apb     write at 0xc008 without PSLVERR
ID data driven on writes as well                  apb     write at 0xc008 with PRDATA 0x4e421401
ID decoded at 0xC00C                              apb     read at 0xc008 ended with PSLVERR
ID decoded without ``paddr[2]`` (0xC00C aliased)  apb     read at 0xc00c without PSLVERR
ID value 0x4E421400                               apb     ID at 0xc008 reads 0x4e421400
================================================  ======  ==================================================

The saturation change passes the workload run, whose bases stay below a
margin of 2,048, and is found by the quality case.

5. Not covered
==============

No base of the vectors has a margin of 4,096 or more (the largest is 3,945,
in ``t256``), so a fault that drops margin bit 9 or a higher one from the
saturation would not be seen. Margins near the 25-bit limit cannot be
reached with the made-up model, whose logits stay far inside 24 bits.

The ID register is read during a core reset and after an APB reset, but no
ID access is cut by an APB reset.
Gate-level simulation, equivalence and the layout checks of ECO 1 are other
checks of ``signoff/nemours_bc_eco1.toml`` and are not part of these
targets. The 12 runs take 36.4 s against the bar of 40 s on this host, so
a slower host has little room.

6. Layout in metal only
=======================

6.1 The patch
-------------

No tool computes the functional patch. ``make eco1`` synthesizes the
patched RTL with the release's synthesis script into ``build/eco1``, and
``scripts/eco_patch.py`` compares that netlist with release 1.4's
synthesized netlist and its routed netlist:

- Every register data input, clock-gate enable, macro input and output
  port whose cone differs in structure between the two synthesized
  netlists is a candidate (7,233 here; synthesis restructures freely).
- The new netlist and the routed netlist are simulated on the same values
  of registers, inputs and macro outputs, 65,536 patterns in three blocks
  (ones at one in two, one in eight and seven in eight, so that wide
  decodes such as 0xC008 are met). A candidate whose value differs is a
  changed register: 31 here, ``u_decoder.s4_margin[20:0]``,
  ``u_apb_regs.apb_pslverr`` and the nine ``apb_prdata`` bits that are 1 in
  0x4E421401.
- Each changed register's cone in the new netlist is walked back until it
  meets a net whose values the routed netlist already has (or their
  complement), port nets left out, since each port meets its logic through
  one buffer. Of the 31 registers, 20 (``s4_margin[20:1]``) only move to the
  net that fed the next lower bit. The other 11 need 22 cells of the new
  netlist on 54 nets of the layout.
- Those cells are mapped by synthesis onto the spare kinds alone
  (``tools/eco_map.sh``), and each mapped cell gets the nearest free spare
  of its kind to the mean place of what it connects.

The simulation only chooses; the sign-off's ``equiv`` check proves the
patched layout equal to the patched RTL's netlist. The script's
connections go to ``build/eco1/connections.tcl``, its report to
``connections.rpt``.

6.2 Stages
----------

Each stage saves its database in ``build/eco1``, at the flow's pinned
thread counts.

=========  ======================================================================
Stage      Work
=========  ======================================================================
start      release 1.4's ``final.odb``, taken only if the DEF written from it is
           release 1.4's final DEF byte for byte (``start.sha256``, written by
           ``make eco1-start-record``)
patch      the connections; nets whose pins changed lose their wires and get
           global routes incrementally; fails if a cell changed master or place
route      detailed routing of those nets
fill       fails if the fill has a gap to fill; joins the supplies
final      DEF, netlist, router's DRC check, extraction, timing
=========  ======================================================================

``make eco1-start-fault`` runs the start stage on release 1.4's database
before routing, which it must refuse. A fix to timing or to an electrical
rule would be made in metal as well: another spare, another route. None was
needed.

6.3 Checks
----------

``make eco1-signoff`` runs the sign-off command with
``signoff/nemours_bc_eco1.toml`` (the patched RTL's netlist for ``equiv``,
ECO 1's bench, and the frozen check of base layers, clock tree, ports, pins,
pin order and outline against release 1.4's final DEF), then the start
fault, the benches told apart, the vectors' check, the lane, clock, path,
scan and scan-hop checks on ECO 1's layout, ECO 1's views with ``make
check-views``, and ``make eco1-report``: the mask layers changed against
release 1.4's GDS, the worst paths through the spares in use, and the
spares used by kind and island.

7. Results
==========

On release 1.4's layout (record-8), ``make eco1`` took 2 min 49 s from the
patched RTL's synthesis to the GDS. 31 registers change their function;
20 of them (``u_decoder.s4_margin[20:1]``) only move to the net of the bit
below, and the other 11 (``s4_margin[0]``, ``apb_pslverr`` and nine
``apb_prdata`` bits) take 46 spare gates and 18 spare buffers in 16 islands:

========  =====
Kind      Used
========  =====
AOI21x1   12
INVx1     13
NAND2x1   8
NOR2x1    7
OAI21x1   4
XOR2x1    1
XNOR2x1   1
BUFx2     9
BUFx4     9
========  =====

record-9 (``make eco1-signoff ECO1_SIGNOFF_ARGS=--record`` on a clean
checkout of 0d5e9a5) gave SIGNOFF PASS with 29 checks passed: the frozen
check counted 0 cells added, removed, resized or moved against release
1.4's final DEF and 146 nets rerouted; equivalence with the patched RTL's
netlist was proved; setup +34.2 ps at SS and hold +7.6 ps at FF as in
release 1.4. ``make eco1-report`` found the mask layers M2 to M7 and V1 to
V6 changed and nothing below; the worst setup path through the patch at SS
has +288.0 ps (the APB read data, across the ``clk`` to ``pclk`` bound) and
the worst hold path at FF +46.3 ps (``s4_margin[0]``), in both modes.
Three spare buffers lie only on the ``clk`` to ``pclk`` paths, whose hold
is not timed. ``runs/closure.rst``, section 7.6, gives the run and the two
tries before it.

