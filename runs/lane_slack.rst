.. ===========================================================================
.. lane_slack.rst: accumulate-loop slack of every lane
.. ===========================================================================

==========================================
Run record: accumulate-loop slack by lane
==========================================

``make check-lanes`` times, for each of the 32 lanes, every path into the
lane's 24 accumulator registers from the routed database of record-2 (commit
d7a4b17), at SS and at FF, each corner in a session of its own with the
routed parasitics and the ``func`` constraints. The loop slack of a lane is
the worst setup slack into its accumulator, so the bias-load select
(``first`` and ``bias``) and the product register count with the adder. The
requirement is 25 ps in every lane at both corners. Every lane passed, and
the check failed on a bar of 400 ps, above every lane's slack. The table
below is generated from the two logs by ``make lane-table``.

.. include:: lane_slack_table.rst
