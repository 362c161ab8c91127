.. ===========================================================================
.. lane_slack.rst: accumulate-loop slack of every lane
.. ===========================================================================

==========================================
Run record: accumulate-loop slack by lane
==========================================

``make check-lanes`` times, for each of the 32 lanes, every path into the
lane's 24 accumulator registers from the routed database of record-4 (commit
ae7b65d, release 1.2's layout), at SS and at FF, each corner in a session of its own with the
routed parasitics and the ``func`` constraints. The loop slack of a lane is
the worst setup slack into its accumulator, so the bias-load select
(``first`` and ``bias``) and the product register count with the adder. The
requirement is 25 ps in every lane at both corners. Every lane passed, and
the check failed on a bar of 400 ps, above every lane's slack. The least
slack is 42.4 ps at SS (lane 19) and 350.8 ps at FF (lane 9), against 93.3
and 454.6 ps on release 1.1's layout. The paths into an accumulator
register include its scan input, so lane 9's worst path at FF starts at
``scan_in[10]``. The table below is generated from the two logs by ``make
lane-table``, run again on commit f2e84d1, whose lane check names a port at
the start of a path (the check of record-4 itself left that name empty).

.. include:: lane_slack_table.rst
