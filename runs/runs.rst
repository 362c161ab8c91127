.. ===========================================================================
.. runs.rst: table of layout and sign-off runs
.. ===========================================================================

===============
Nemours-BC runs
===============

1. Table of runs
================

Each run of the flow that decided something is listed in the following
table, with the commit it ran on. WNS and hold are the worst setup slack at
SS and the worst hold slack at FF, in ps. Overflow is that of global
routing, DRC the router's and the deck's count, and area the standard-cell
area without fill, taps or macros.

==============  =======  ===================  ========  =====  =======  ========  =========  ==========
Run             Commit   Stage reached        WNS ps    TNS    Hold ps  Overflow  DRC        Area um2
==============  =======  ===================  ========  =====  =======  ========  =========  ==========
place-1         2c4facc  detailed placement   +19.6     0      \-       \-        \-         6,325
route-1         22e50cd  GDS, layout groups   +29.5     0      +8.5     0         0          8,031
release-1       db862d5  whole sign-off       +55.0     0      +7.2     0         0          7,977
record-1        99631cf  whole sign-off       +41.0     0      +14.3    0         0          7,995
record-2        d7a4b17  whole sign-off       +66.2     0      +11.1    0         0          8,065
release-2       80acd92  whole sign-off       +66.2     0      +11.1    0         0          8,065
release-3       1f52378  whole sign-off       +66.2     0      +11.1    0         0          8,065
record-4        ae7b65d  whole sign-off       +43.2     0      +17.3    0         0          8,193
release-4       a0d24cd  whole sign-off       +43.2     0      +17.3    0         0          8,193
record-5        23a0b84  whole sign-off       +34.8     0      +11.3    0         0          7,739
release-5       556af2e  whole sign-off       +34.8     0      +11.3    0         0          7,739
record-6        da5719a  whole sign-off       +34.8     0      +7.6     0         0          7,789
record-8        4815a30  whole sign-off       +34.2     0      +7.6     0         0          7,790
release-6       42bb886  whole sign-off       +34.2     0      +7.6     0         0          7,790
record-9        0d5e9a5  whole sign-off, ECO  +34.2     0      +7.6     0         0          7,790
release-7       8ab6110  whole sign-off, ECO  +34.2     0      +7.6     0         0          7,790
release-8       cc0ff34  whole sign-off, ECO  +34.2     0      +7.6     0         0          7,790
r15a            1fdfe27  slack, electrical    +33.4     0      +9.6     0         0          \-
r15b            60412a5  slack, electrical    +30.1     0      +13.1    0         0          \-
r15c            7534d85  slack, electrical    +30.9     0      +13.0    0         0          \-
record-10       bef438c  whole sign-off       +30.9     0      +13.0    0         0          7,831
r15d            bf49768  slack, electrical    +32.3     0      +9.9     0         0          \-
r15e            bf49768  slack, electrical    +32.3     0      +13.6    0         0          \-
record-11       bf49768  whole sign-off       +32.3     0      +13.6    0         0          7,792
release-9       66bbe91  whole sign-off       +32.3     0      +13.6    0         0          7,792
trial-1200      60412a5  routing, 833.3 ps    +12.4     0      +13.7    \-        0          \-
r15f            ef443e6  GDS, power           \-        \-     \-       0         0          \-
r15g            ef443e6  ECO stage            +23.4     0      +13.6    0         0          \-
r15h            ef443e6  GDS                  \-        \-     \-       0         0          \-
r15i            ef443e6  clock tree           \-        \-     \-       \-        \-         \-
check-12        ef443e6  whole sign-off       +32.3     0      +13.6    0         0          7,792
r15j            f0bdf9f  GDS, power           \-        \-     \-       0         0          \-
r15k            f0bdf9f  GDS, power           \-        \-     \-       0         0          \-
r15l            f0bdf9f  GDS, power           \-        \-     \-       0         0          \-
r15m            f0bdf9f  slack, electrical    +21.8     0      +12.2    0         0          \-
record-12       204af83  whole sign-off       +21.8     0      +12.2    0         0          7,887
release-10      436d498  whole sign-off       +21.8     0      +12.2    0         0          7,887
check-13        a1f8ced  slack, electrical    +36.0     0      +13.0    \-        \-         \-
record-13a      5ab944c  sign-off, stopped    \-        \-     \-       \-        \-         \-
record-13       dd30651  whole sign-off       +36.0     0      +13.0    0         0          7,922
release-11      e86a062  whole sign-off       +36.0     0      +13.0    0         0          7,922
==============  =======  ===================  ========  =====  =======  ========  =========  ==========

place-1 ran on the RTL before commit fcb561d; its WNS comes from the flow's
own analysis with ideal clocks, and its area is that of synthesis. The
others are the sign-off command's figures. release-1 is ``make signoff`` on a
clean checkout; it failed ``structure``, ``crossings`` and ``record`` only.
record-1 and record-2 are ``make signoff SIGNOFF_ARGS=--record`` on clean
checkouts. record-1 failed ``electrical`` (one port without its buffer) and
``record`` (its pending row), and record-2 gave SIGNOFF PASS; the project
checks after it passed but for ``check-views`` (section 2). release-2 is
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the release
commit: SIGNOFF PASS with 29 checks passed, ``record`` among them, on a final
DEF identical to record-2's, and the same project-check results. release-3
is the same command on a clean checkout of release 1.1, which changes the
views, their check and the bench: SIGNOFF PASS with 29 checks passed on the
same final DEF, bench runs of 32 s, and the project checks passed but for the
port timing of ``check-views`` on the same five sample inputs, now in both
modes.
record-4 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
release 1.2's netlist, with the register slice at the sample pins and every
stage from synthesis redone: SIGNOFF PASS with 28 checks passed, and every
project check passed, ``check-views`` on all 231 ports in both modes among
them.
release-4 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
release 1.2 (commit a0d24cd, 65 minutes): SIGNOFF PASS with 29 checks
passed, ``record`` among them, on a final DEF identical to record-4's, and
every project check passed, ``check-views`` included.
Release 1.1 was rebuilt from a clean checkout of its commit (1f52378) after
release-4: ``make final`` reached the final DEF in 3.6 minutes, and the
sign-off command run with ``--only slack,electrical`` on it passed both, with
setup +66.2 ps at SS and hold +11.1 ps at FF as in release-3. No whole run
was made on it.
record-5 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
release 1.3's layout (commit 23a0b84, 82 minutes with the project checks):
scan chains ordered by clock-tree leaf, a clock tree of three buffer sizes
and repair margins from measured losses, on release 1.2's netlist. SIGNOFF
PASS with 28 checks passed, and every project check passed and failed on
its planted fault. Its final DEF is identical to that of trial k
(``closure.rst``, section 6.3).
release-5 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
release 1.3 (commit 556af2e, 56 minutes with the project checks): SIGNOFF
PASS with 29 checks passed, ``record`` among them, on a final DEF identical
to record-5's, and every project check passed and failed on its planted
fault, ``check-views`` included.
Release 1.2 was rebuilt from a clean checkout of its commit (a0d24cd) after
record-5: ``make final`` gave a final DEF identical to record-4's, and the
sign-off command run with ``--only slack,electrical`` on it passed both,
with setup +43.2 ps at SS and hold +17.3 ps at FF as in release-4. No whole
run was made on it.

Release 1.3 was rebuilt from a clean checkout of its commit (556af2e)
before release 1.4's runs: ``make final`` gave a final DEF identical to
record-5's in 2 min 19 s, and the sign-off command run with ``--only
slack,electrical`` on it passed both, with setup +34.8 ps at SS and hold
+11.3 ps at FF as in release-5. No whole run was made on it.
record-6 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
release 1.4's first layout with spare cells (commit da5719a, 61 minutes
for the command): SIGNOFF PASS with 27 checks passed; ``lock`` was not
applicable, since the checkout stood where the locked copies could not be
found. The project checks stopped at the path report, which had no kind
for the spare cells (fixed in 8386519); the scan shift, scan hops,
four-state check and spare report were then run on its build and passed.
Its own measurement set the routing and ECO hold margins of record-8
(``closure.rst``, section 7.3), and its IR drop of 0.89% led to the three
tries of section 7.4.
record-7 is ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record`` on a clean
checkout of 4814d64, stopped after the command: ``electrical`` failed on
12 spare pins over the slew limit (0.545 ns at SS against 0.32), the power
run read release 1.4's vectors, and the project checks on ECO 1's folder
began the base flow there again. The fixes are commits 23c9bf6, 4815a30,
34bd5f3 and 0d5e9a5.
record-8 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
release 1.4 with the margins of section 7.3 (commit 4815a30, 67 minutes for
the command): SIGNOFF PASS with 28 checks passed, ``lock`` among them, and
every project check passed and failed on its planted fault. IR drop 0.97%
stands in ``signoff/pending`` against release 1.3's 0.83%.
record-9 is ``make eco1-signoff ECO1_SIGNOFF_ARGS=--record`` on a clean
checkout of commit 0d5e9a5, ECO 1 on record-8's layout (67 minutes for the
command): SIGNOFF PASS ``nemours_bc_eco1`` with 29 checks passed, ``frozen``
among them (0 cells added, removed, resized or moved; 146 nets rerouted).
The start fault, the benches told apart, the vectors' check, the lane and
clock checks and ``make eco1-views`` (231 ports within 1.87 ps) passed; the
path report stopped on cells counted against the patched RTL's netlist and
the ECO report on its spare buffers (fixed in 7dee8db and 27bd2b8; the
path report, scan shift, scan hops and ECO report then passed on its
build).
release-6 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of
release 1.4 (commit 42bb886, 68 minutes for the command): SIGNOFF PASS with
29 checks passed, ``record`` and ``lock`` among them, on a final DEF
identical to record-8's, and every project check passed and failed on its
planted fault, ``check-views`` (231 ports within 1.88 ps) and the spare
report among them.
release-7 is ``make eco1-signoff ECO1_SIGNOFF_ARGS=--release`` on a clean
checkout of 8ab6110, started after release-6: SIGNOFF PASS
``nemours_bc_eco1`` with 30 checks passed, ``record`` and ``frozen`` among
them (54 minutes for the command), on an ECO final DEF identical to
record-9's; setup +34.2 ps, hold +7.6 ps, 146 nets rerouted. It predates the fixes of ECO 1's path
report and ECO report (7dee8db, 27bd2b8), and its project checks had not
ended when this table was written. ECO 1's release run was made again as
release-8.
release-8 is ``make eco1-signoff ECO1_SIGNOFF_ARGS=--release`` on a clean
checkout of cc0ff34 (tag ``v1.4.1``; 58 minutes from synthesis through the
project checks, 47 of them in the command): release 1.4's layout rebuilt
and checked to be release 1.4's final database (DEF sha256 973e1fe3...),
the ECO's final DEF identical to record-9's (sha256 f67210e9...), SIGNOFF
PASS ``nemours_bc_eco1`` with 30 checks passed, ``record``, ``lock`` and
``frozen`` among them; setup +34.2 ps at SS, hold +7.6 ps at FF, power
52.73 mW. Every project check passed and failed on its planted fault: the
start check, the benches told apart, the vectors' check, lanes (30.9 ps at
SS, lane 6; 419.9 ps at FF, lane 31), clock report, path report (1,261
hold buffers), scan shift, scan hops, ``make eco1-views`` (231 ports
within 1.87 ps) and the ECO report (64 spares in 16 islands; layers M2 to
M7 and V1 to V6; worst paths through the patch +288.0 ps setup at SS, +46.3
ps hold at FF).
CI (``.ci/run``, which runs ``make ci``) on a clean clone of 7dee8db with
``env -i``, an empty HOME and ``SIGNOFF_J=4``, beside release-6 and
release-7: 13 passed, 0 failed (ECO 1's short bench among them) in 21 min
12 s.
CI on a clean clone of cc0ff34 the same way, beside release-8: 13 passed,
0 failed in 15 min 51 s.

Release 1.5's runs: r15a to r15c are ``make final`` with ``signoff
--only slack,electrical`` (r15a and r15b with ``frozen``; r15a failed it on
37 pins), section 9 of ``closure.rst``. record-10 is ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of bef438c: SIGNOFF PASS with
29 checks passed, power 53.04 mW at TT, over release 1.5's target. r15d is
the flow with the clock tree's skew bound at 40 ps (commit bf49768 without
its ECO change, 52.52 mW), which failed ``electrical`` on 9 pins of the
scan-enable tree; r15e adds the ECO stage's limit count with ``scan_en``
free (``signoff --only power,slack,electrical``: all passed, 52.52 mW).
record-11 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
bf49768 (33 minutes): SIGNOFF PASS with 29 checks passed, ``frozen`` among
them, and every project check passed and failed on its planted fault.
release-9 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of 66bbe91 (tag ``v1.5``, 32 minutes for the whole target): SIGNOFF PASS
with 30 checks passed, ``record`` and ``frozen`` among them, on a final DEF
identical to record-11's, and every project check passed and failed on its
planted fault.
trial-1200 is ``make trial-1200`` from the floorplan on (section 8 of
``closure.rst``); it was not signed off. ``make release-1.4`` and the
layout of ``make release-1.4.1`` rebuilt record-8's and record-9's final
DEFs byte for byte from 42bb886 and cc0ff34 (setup +34.2 ps, hold +7.6
ps); release 1.4's was rebuilt again, identical, in record-11's run.
CI on a clean clone of bf49768 with ``env -i``, an empty HOME, the
machine's FLOW_HOME, PDK_ROOT and PYTHON_EXE, and ``SIGNOFF_J=4``, beside
record-11: 12 passed, 0 failed in 9 min 55 s. The same run without those
three variables failed 10 of 12 steps, since synthesis reads FLOW_HOME.
r15f to r15i are working copies of ef443e6 with one change each, in
build folders of their own (``closure.rst``, section 9.5): r15f the skew
bound at 20 ps (``signoff --only power``: 53.041 mW), r15g that and power
priced at placement (its WNS and hold are the ECO stage's own), r15h that
and power recovery on the global routes, r15i that and no skew on purpose
(the tree stage's DEF identical to r15f's). check-12 is ``make signoff``
on ef443e6's own build on a new machine, with the sign-off command at
1.6d (59 minutes for the whole target): SIGNOFF PASS with 30 checks
passed, ``record`` (against record-11's figures) and ``frozen`` among
them, final DEF identical to record-11's (sha256 8dcf3fe6...), power
52.523 mW, and every project check passed and failed on its planted
fault. Its ``make stage-slack`` gives the rule for hold as ECO 5.2, global
route 16.1 and clock tree 13.7 ps, against 4.0, 12.7 and 15.0 ps set from
r15b.
CI on a clean clone of 70931e6 (``FLOW_HOME`` given a default in the
Makefile) with ``env -i`` and PATH alone, an empty HOME and
``SIGNOFF_J=4``: 12 passed, 0 failed in 19 min 22 s.
r15j to r15m are working copies of f0bdf9f with the skew bound at 20 ps
and one change each, in build folders of their own (``closure.rst``,
section 9.6), measured with ``signoff --only power`` (r15m also with
``--only slack,electrical``): r15j registers' clock pins priced at
placement (53.126 mW), r15k power recovery in the ECO stage (53.054 mW),
r15l placement and every repair giving spare slack to area and power
(52.738 mW, 50,744 placed cells), r15m that setting up to detailed
placement only (52.748 mW, 49,551 placed cells); ``make final`` with the files
of commit 204af83, from an empty build, gave r15m's final DEF byte for
byte.
record-12 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
204af83 (81 minutes for the whole target): SIGNOFF PASS with 29 checks
passed, ``frozen`` among them, power 52.75 mW, IR drop 0.63% (VDD), and
every project check passed and failed on its planted fault; release 1.4's
final DEF was rebuilt again, identical to record-8's.
release-10 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of 436d498 (tag ``v1.5``, 81 minutes for the whole target): SIGNOFF PASS
with 30 checks passed, ``record`` and ``frozen`` among them, on a final DEF
identical to record-12's (sha256 4a26e2e2...), and every project check
passed and failed on its planted fault. It replaces release-9 (66bbe91,
skew bound 40 ps) as release 1.5's release run.
CI on a clean clone of c1bc6c6 with ``env -i`` and PATH alone, an empty
HOME and ``SIGNOFF_J=4``: 12 passed, 0 failed in 19 min 43 s.

check-13 is the mended core reset handshake (the RTL of commit a1f8ced)
laid out from synthesis in the working tree, with ``signoff --only
slack,electrical,power``: power 52.82 mW at TT, the three checks passed,
and its final DEF is identical to record-13's.
record-13a, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of
5ab944c, failed the ``crossings`` check on the core's new reset request,
which the configuration did not list, and was stopped after 16 minutes.
record-13 is the same target on a clean checkout of dd30651 (70 minutes):
SIGNOFF PASS with 29 checks passed, ``frozen`` among them, and every
project check passed and failed on its planted fault; placed cells
50,115, static drop 1.37% (``closure.rst``, section 9.7). Its final DEF
has sha256 25922316....
release-11 is ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout
of e86a062 (tag ``v1.5``, 59 minutes for the whole target): SIGNOFF PASS
with 30 checks passed, ``record`` and ``frozen`` among them, on a final DEF
identical to record-13's, and every project check passed and failed on its
planted fault. It replaces release-10 (436d498) as release 1.5's release
run. Beside it, ``make tell-apart`` gave the outcomes of the README, and
``make equiv-silicon`` found the RTL unequal to ECO 1's netlist, first at
``apb_pready``, by the mended core reset handling.
CI on a clean clone of dd30651 with ``env -i`` and PATH alone, an empty
HOME and ``SIGNOFF_J=4``, beside record-13: 12 passed, 0 failed in 19 min
15 s; the function check gave 96.7% and 90% of mutants and the bench 25.6
s.

2. Records
==========

The runs that changed the plan or the flow have a record of their own:

- ``mutants_reader.rst``: the mutant check failing with no mutant on, and
  the RTL coding form that caused it.
- ``first_layout.rst``: the first layout through placement and the first
  routed layout with its sign-off groups.
- ``views_check.rst``: the hand-off views at a one-instance top, the clock
  arrival that the port budgets count from, the comparison without CRPR, the
  resets listed apart, the model writer's missing arcs, the trial top level
  with the abstract's pin windows, the ``shift`` models, and the register
  slice of release 1.2 with the input cone check.
- ``closure.rst``: the changes from release-1 to the signed-off layout, the
  excerpts of record-2, record-4 and record-5 (worst paths, hold margin by
  class, cells added after synthesis, power by kind, the change from the
  release before), flat timing at a top level, the repair margins measured
  from record-4, the scan hops by clock leaf, and the trials of release 1.3.
- ``lane_slack.rst``: each lane's accumulate-loop slack at SS and FF in
  record-5, with the other paths into the accumulator listed apart.
