.. ===========================================================================
.. mutants_reader.rst: mutant check failing with no mutant on
.. ===========================================================================

===================================
Run record: mutants with none on
===================================

1. What failed
==============

The first run of the mutant check (``signoff run --only mutants,coverage``,
RTL of commit 620eeb3) stopped before drawing any mutant, because the bench
failed on the RTL as the check's reader elaborates it, with no mutant on::

    ERROR mutants      0 of 1 items passed, 151 s
            error run: with no mutant on, run test=workload,pclk_ns=2.5 of
            nbc_tb does not pass on the RTL as Yosys reads it: BENCH FAIL
            workload: output beat 0, chunk 0: expected tlast=0
            tdata=0x0208b527, seen tlast=0 tdata=0x0100b527

Every run with weights failed the same way, and coverage passed (lines and
branches above 90%).

2. Cause
========

The SRAM writes of the two simulations were compared row by row. The
front-end rows and sub-layer A's line-buffer rows matched, and the first
difference was the rescale pass of block 0, whose gates come from the
squeeze-excitation unit. A wave comparison of the two netlists placed the
first difference in the requantizer's operand registers at the mean
computation. The reader elaborated writes with a variable part-select on the
left (``dot_results[24*idx +: 24] <=``) differently from the simulator. The
same RTL passed every run when read by plain Yosys and written out without
the mutant muxes, so the fault lay between that reader and this coding form.

3. Fix and result
=================

Every such write was rewritten with constant indices (commit fcb561d). The table gives the
figures before and after.

=======================================  ===============  ==================
Figure                                   620eeb3          fcb561d
=======================================  ===============  ==================
bench runs passing, reader's RTL         1 of 11          11 of 11
mutants caught, all modules              not drawn        27 of 30
mutants caught, control logic            not drawn        17 of 20
coverage, lines and branches             99.6%, 99%       99.65%, 99%
=======================================  ===============  ==================

The six survivors are answered by new bench checks (section 4 of the
testbench page).
