.. ===========================================================================
.. README.rst: metal-only ECO on a routed layout
.. ===========================================================================

=====================
Metal-only ECO
=====================

1. Method
=========

A metal-only ECO changes the function of a routed layout by rewiring the
spare cells that its base layers already hold. Nothing is placed, resized
or removed. Only the nets whose pins change are routed again.

The changed RTL is synthesized with the block's own synthesis script.
``scripts/eco_patch.py`` then compares that netlist with the base's
synthesized netlist and its routed netlist. Every register data input, clock-gate
enable, macro input and output port whose cone differs in structure is a candidate, and
the two netlists are simulated on the same values of registers, inputs and
macro outputs. A candidate whose value differs is a changed register. Each
changed cone is walked back until it meets a net whose values the layout
already has, and the cells left over are mapped onto the spare kinds by
synthesis (``$(ECO_MAPPER)``, see ``tools/README.rst``). Each mapped cell
gets the nearest free spare of its kind, and loads far from their driver go
behind a spare buffer. The simulation only chooses the changed registers.
Equivalence of the patched layout with the changed RTL is a check of the
sign-off.

1.1 Variables
-------------

The targets of ``eco/eco.mk`` take the make variables in the following
table. A target stops with ``FAIL no ... given`` when a variable that it
reads is empty.

===================  ===============================================================  ==========================
Variable             Meaning                                                          Default
===================  ===============================================================  ==========================
``ECO_NAME``         name of the change, which works in ``build/eco_<name>``          none
``ECO_BASE``         finished build folder of the base, with ``1_synth.v``,            none
                     ``8_cts.odb`` and the final ODB, DEF, netlist, SPEF and GDS
``ECO_RTL_FILES``    the changed RTL, already patched, in the order of the
                     design's file list                                               none
``ECO_START_SHA``    file whose first word is the sha256 of the base's final DEF      none
``ECO_KINDS``        spare kinds that the patch may be mapped onto                    NAND2x1 NOR2x1 INVx1
                                                                                      AOI21x1 OAI21x1 XOR2x1
                                                                                      XNOR2x1 BUFx2
``ECO_START``        database that the start stage reads                              ``$(ECO_BASE)/final.odb``
``ECO_MASKS``        mask layers that the change may touch                            M1 to M9, V0 to V8
===================  ===============================================================  ==========================

The base is read and never made. A base file that is missing stops the
build with ``eco: FAIL no base file``.

1.2 Stages
----------

The stages are given in the following table. Each stage saves its result in
``build/eco_<name>`` and has a content stamp, so that it is run again when
the content of its inputs or its command changes and never on a touched
date. The router's stages run at the flow's pinned thread counts.

===============  =============================================================================
Stage            Work
===============  =============================================================================
synthesis        the changed RTL, with the block's script and SDC (``1_synth.v``)
start            ``eco/start.tcl`` copies the base's final database only if the DEF written
                 from it has the sha256 in ``ECO_START_SHA``, and otherwise stops with
                 ``start: FAIL ... is not the base's final database``
connections      ``scripts/eco_patch.py`` writes ``connections.tcl`` and its report
                 ``connections.rpt``
patch            ``eco/patch.tcl`` moves pins from net to net; nets whose pins changed lose
                 their wires and get global routes incrementally. The stage fails if a cell
                 changed master or place.
route            ``eco/route.tcl``, detailed routing of those nets and the antenna check
fill             ``eco/fill.tcl`` fails if the fill has a gap to fill, and joins the supplies
final            ``eco/final.tcl`` writes the DEF, netlist and SPEF, fails on any marker of
                 the router's DRC check, and reports timing through the spares in use
GDS              the block's GDS merge
===============  =============================================================================

1.3 Targets
-----------

The targets are given in the following table.

========================  ====================================================================
Target                    Action
========================  ====================================================================
``eco``                   the layout, to ``final.def`` and ``final.gds``
``eco-synth``             the synthesis of the changed RTL alone
``eco-start-record``      writes ``ECO_START_SHA`` from the base's final DEF, once, when the
                          base is chosen
``eco-start-fault``       the start stage on the base's ``8_cts.odb``, which it must refuse
``eco-report``            mask layers changed against the base's GDS, worst paths through the
                          spares in use in both modes at SS and FF, spares used by kind and
                          island, and four planted faults (section 1.4)
``eco-faults``            the planted faults that need no ECO, on any routed layout
                          (``ECO_FAULT_BASE``, by default the block's own build), with its
                          files in ``ECO_FAULTS`` (``build/eco_faults``)
``eco-replay-1.4.1``      ECO 1 on release 1.4 (section 3)
========================  ====================================================================

``eco-report`` reads both builds as they are. It stops if the base's final
DEF is not the ECO's ``0_start.def``, because the layer XOR would then count
a rebuild of the base as part of the change, and if a GDS stamp does not
hold the sum of the DEF beside it.

1.4 Planted faults
------------------

Each check of the ECO is run once on a planted fault, as given in the
following table. The last two need an ECO database with spares in use, so
they run only in ``eco-report``.

=========  ==========================================================  ===================================
Check      Planted fault                                               Targets
=========  ==========================================================  ===================================
start      the base's ``8_cts.odb`` against the base's fingerprint     ``eco-start-fault``, ``eco-faults``
layers     a 0.6 um square on the gate layer (7/0) in a copy of a      ``eco-faults`` on the base's GDS,
           GDS (``tests/faults/gds_base_shape.py``)                    ``eco-report`` on the ECO's
paths      the base's database, with no spare in use                   ``eco-faults``, ``eco-report``
paths      the ECO's database with the base's SPEF, which lacks the    ``eco-report``
           patch nets
spares     the patch report with its first gate on a spare dropped     ``eco-report``
=========  ==========================================================  ===================================

The check that ``ECO_START_SHA`` holds a sha256 at all has no planted fault
of its own.

1.5 Making a change
-------------------

A later change is made in the following steps.

1. The changed RTL is written as a patch to the base release's RTL and
   applied to a copy, whose files become ``ECO_RTL_FILES``.
2. ``make eco-start-record`` writes the base's fingerprint into a file of
   the change, which is committed.
3. ``make eco``, ``make eco-start-fault`` and ``make eco-report`` build and
   check the layout.
4. The sign-off runs on the change's layout with a configuration of its own,
   whose frozen check holds the base layers, clock tree, ports, pins and
   outline against the base's final DEF. ECO 1's configuration, in commit
   cc0ff34, is an example.

A fix to timing or to an electrical rule is made in metal as well, with
another spare or another route.

2. ECO 1
========

ECO 1 is release 1.4.1, commit cc0ff34 (tag ``v1.4.1``), a metal-only
change of release 1.4 in which the decoder's quality became the margin
over 8 in place of 16 and a read-only ID register at APB 0xC008 reads
0x4E421401. Of 31 registers whose function changed, 20 only moved to the
net of the bit below, and the other 11 took 46 spare gates and 18 spare
buffers in 16 islands. Its patches, vectors, bench additions and sign-off
configuration stay in that commit, and release 1.5 carries its function in
the RTL. Its figures are given in the run record of the closure of the
routed layout, section 7.6.

3. Releases 1.4 and 1.4.1 from their commits
============================================

Releases 1.4 and 1.4.1 are rebuilt from their own commits, each in a folder
of its own, as given in the following table. Each target fails if a final
DEF differs from its record's by one byte, and the sha256 of each record
is kept in ``scripts/releases.mk``.

============================  ================================================================  =========================
Target                        Work                                                              Final DEF equal to
============================  ================================================================  =========================
``make release-1.4``          exports 42bb886 into ``build/releases/1.4``, builds its layout    record-8's
                              there, then runs the sign-off's slack and electrical checks
``make release-1.4.1``        exports cc0ff34 into ``build/releases/1.4.1``, runs its own       record-8's and record-9's
                              ``make eco1`` there, then the slack and electrical checks with
                              ECO 1's configuration
``make eco-replay-1.4.1``     these scripts on release 1.4's rebuilt layout, with release       record-9's
                              1.4's RTL from 42bb886 and ECO 1's RTL patch from cc0ff34,
                              then ``eco-report``
============================  ================================================================  =========================

``eco-replay-1.4.1`` works in ``build/eco_replay_1.4.1`` unless
``ECO_REPLAY_NAME`` names another folder, and the function, views and
sign-off of ECO 1's layout are left to ``make release-1.4.1``.

On release 1.4's layout rebuilt from 42bb886 by ``make
release-1.4-layout``, a run of ``make eco-replay-1.4.1`` with these
scripts, in a checkout without ECO 1's folder, gave record-9's final DEF
(sha256 ``f67210e9f79d83f4de1b5892e40bfea0de274aeecc1ebf10bce21e266152551b``)
in 5 min 9 s with its report. The report's lines, given below in part,
equal those of ``make eco1-report`` in a build of cc0ff34::

    gds_layers_changed: PASS, changed mask layers: M2 3.745 um2, V1 0.1542 um2, V2 0.1879 um2, M3 7.769 um2, ...
    eco_paths: func slow setup worst 288.0 ps at u_apb_regs.apb_prdata[10]$_SDFF_PP0_/D through ...
    eco_paths: func fast hold worst 46.3 ps at u_decoder.s4_margin[0]$_DFF_P_/D through ...
    eco_summary: PASS, 64 spares in 16 islands, the patch report agrees with the layout and the database
