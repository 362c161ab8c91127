.. ===========================================================================
.. design_review.rst: faults found in the plan, and their fixes
.. ===========================================================================

=========================
Nemours-BC design review
=========================

1. Scope
========

The plan was read against the requirements by readers who had no part in
it, with only the requirements and the plan in hand. Each fault below was
shown with a concrete failing case. Rows R1 to R13 come from the first
reading, rows S1 to S4 from a second one, and rows T1 to T4 from a third,
of the register slice at the sample pins. The fix of each row is in the
specification, and the last column names the test or run that covers it.
Rows R1 to S4 passed their tests and runs on commit d7a4b17: the bench
runs, assertions and sign-off checks in the whole sign-off run record-2, the
project checks that ``make signoff`` runs after it, and ``make check-model``
and ``signoff --early`` in CI. Rows T1 to T4 passed theirs on commit
ae7b65d: the bench runs and sign-off checks of the whole run record-4, and
``make check-views`` after it. Rows R14 and R15 come from a reading of the
plan for release 1.5 and the faster grade after it, from the side of
limits, resets and mode changes and of the budgets. R14 is covered by the
runs that its row names. R15 stays open until the faster grade has its own
release, lock and bench.

2. Findings
===========

The findings are listed in the following table. The bench runs are those of
the testbench page (Nemours-BC testbench).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With sub-layer B lagging A by 4d timesteps, A's last half-row is stored
       only while B's depthwise taps read the single-port line buffer every
       cycle, and B's last tap needs that row.
     - high
     - B lags A by 4d + 1 timesteps, and A's rows are written during B's
       pointwise, when the line buffer is idle.
     - bench ``test=t256`` (dilation 3, T = 256); line-buffer hand-off
       and port-conflict assertions in the activation store
   * - R2
     - Bias words are read during the previous group, which belongs to
       another layer, so a rule that only kept a layer's parameters out of its
       own banks still let a parameter read meet a weight read.
     - high
     - Weights fill banks 0 to 3 in schedule order and bank 4 holds only
       biases and scales. The packing script fails on an image that breaks
       this or does not fit.
     - packing script on a bad model (``make check-model``); port-conflict
       assertions in the weight store
   * - R3
     - Scales loaded with the bias are overwritten while three depthwise
       groups are in flight, so channels 32 to 63 are converted with the next
       group's scales.
     - high
     - Bias words are read before the group, scale words when its snapshot is
       taken, in separate rows.
     - every bench run with weights (each channel has its own scale)
   * - R4
     - A reset of one domain alone loses, invents or falsely completes a
       window write across the ``pclk`` to ``clk`` handshake.
     - high
     - Level handshake. The core's reset flag is kept until the APB side has
       ended the outstanding access with PSLVERR and acknowledged it. An APB
       reset clears the request. The core decides whether a write is accepted.
     - bench ``test=core_reset``, ``test=apb_reset``
   * - R5
     - ``scan_en`` held constant in every mode, so the rule on inserted
       enables fails and shift paths through gated registers are never timed.
     - medium
     - ``shift`` holds only ``scan_mode`` at 1 and leaves ``scan_en`` free with
       its 4.5 ns budget.
     - sign-off ``constrained`` and ``slack`` in both modes
   * - R6
     - Framing lost after a reset or a malformed chunk: discarding up to the
       next TLAST drops a good chunk, a surplus beat becomes a header, and
       T = 0 or T above 256 wraps the counters.
     - medium
     - TUSER bit 16 marks the header beat, TLAST frames every chunk, short
       chunks are padded, surplus beats dropped, and a bad T is answered with
       an error beat.
     - bench ``test=framing``, ``test=core_reset``
   * - R7
     - With plain synchronous resets TREADY, TVALID and PREADY stay high in
       the cycle the reset falls, and bases in the output FIFO are dropped
       without a TLAST.
     - medium
     - Handshake outputs are low while the logic behind them is in reset, and
       every core reset is followed by one TLAST beat flagged as a reset
       marker.
     - bench ``test=core_reset``
   * - R8
     - A rescale pass at one cycle a half reads and writes one output macro in
       the same cycle for one parity of the pipeline latency.
     - medium
     - Two cycles a half, reads and writes of each macro in different cycles.
     - port-conflict assertions; ``FIGURE cycles_per_timestep`` of
       ``test=workload``
   * - R9
     - A 32-bit APB write drives all 256 bits of an SRAM without a write
       mask, so the second write to a row erases the first.
     - low
     - Eight writes fill a 256-bit staging register, and the row is written
       with word 7.
     - bench ``test=apb`` (load, scrambled order, read-back)
   * - R10
     - Five banks and two channels need about 206 um, against 148.5 um under
       the notch, and the strip beside the chunk-buffer row is too narrow for
       taps.
     - low
     - The bank row runs from the east corner to about x = 124 um, under the
       joint. The strip is blocked.
     - floorplan script; ``scripts/check_floorplan``; ``signoff --early``
       (taps)
   * - R11
     - Macro power counted twice: the sign-off adds ``macro_mw`` to the
       Liberty's own 3.0 mW.
     - medium
     - ``macro_mw`` is 1.0 mW for each 256x256 and nothing for the 64x256.
     - sign-off ``power`` and ``ir``
   * - R12
     - The chip's grid drop adds to the block's, so a block at 2.5% and a chip
       at 1.3% give 3.8%.
     - medium
     - None in the block: it is one level, and 3% is its own limit with ideal
       supply at the chip's M8 crossings. The integration notes say so.
     - sign-off ``ir`` with the feed points of the integration notes
   * - R13
     - The throughput margin is smaller than first counted (959 cycles, not
       944).
     - low
     - Budget recomputed, 32 lanes kept.
     - ``FIGURE cycles_per_timestep`` of ``test=workload``
   * - S1
     - A reset asserted asynchronously into the gate of a handshake output, or
       into the data input of a synchronously reset flop, lands inside a
       setup window. A receiver's pointer may advance without its count, and
       an SRAM address may load 0 while its write enable loads 1, which
       overwrites a weight. Neither simulation nor timing shows it.
     - high
     - Each reset synchronizer is followed by two plain flops, and their
       fully synchronous output resets every functional flop and every
       handshake output.
     - reset synchronizer structure (sign-off ``crossings``, reset scheme);
       bench ``test=core_reset`` (weights kept)
   * - S2
     - The fused schedule with absent slots skipped lets B's depthwise read a
       line-buffer row before A has stored it (T = 1: the centre tap reads
       old data), while keeping the slots idle costs 328 cycles a timestep.
     - high
     - Absent slots are skipped, and the sequencer waits before B's
       depthwise until A's needed rows are stored.
     - bench ``test=short`` (T = 1 and 2) and ``test=random``; line-buffer
       hand-off assertion
   * - S3
     - A core reset shorter than a ``pclk`` period leaves the APB request
       level set, and the core takes it for a new request and repeats a
       row write, with a cleared staging register.
     - high
     - The core's reset flag blocks every request until the APB side has
       acknowledged it through a synchronizer with its request dropped.
     - bench ``test=short_core_reset``
   * - S4
     - With TREADY low on the base-call stream, one reset marker can stand
       for one or two lost chunks, so the receiver matches later results to
       the wrong chunk.
     - medium
     - TREADY on the sample stream stays low after a core reset until the
       marker is accepted, and the marker ends every unfinished chunk whose
       header was accepted before it.
     - bench ``test=core_reset``
   * - T1
     - The interface let a sample beat carry TUSER bit 16. A core reset
       drops the header and first sample beat of the queued chunk from the
       slice, and after the marker the source's next beat, a sample beat
       with bit 16 set, is taken as a header: a chunk that was never sent
       comes out with a real read tag.
     - medium
     - TUSER bit 16 must be 0 on every beat but a header. It is still
       ignored on sample beats inside a chunk that the front end has taken.
     - bench ``test=core_reset`` and ``test=slice`` (pulses with beats held
       in the slice, no sample beat with bit 16 set)
   * - T2
     - The slice was said to take two more beats when the front end stops,
       but while the front end takes one beat in four cycles the slice
       already holds one, so only one more is accepted.
     - low
     - The slice fills to two beats. TREADY follows the number of beats
       held, which the bench models in every cycle.
     - bench slice model, every run
   * - T3
     - The slice was said to take every input straight into a register,
       while TVALID drove the load enable of all 82 spare bits through a
       buffer tree.
     - low
     - The spare register loads whenever the main one is held and the spare
       one is empty, without TVALID, which now drives only the valid flags
       and TREADY. The text says that every input passes only the load
       selects.
     - ``make check-input-cones`` (in ``make check-views``)
   * - T4
     - The earlier bench on the new RTL fails every run on its rule that
       TREADY is low while a header is expected and ENABLE is 0, and drops
       the queued chunk at the in-flight core reset pulses.
     - medium
     - The bench models the slice and lands with it.
     - every bench run in the sign-off command
   * - R14
     - The RTL, testbench and cases of release 1.4 were locked beside the
       limits. The first landing that changes the quality divisor or the
       expected beats fails the lock check in CI and in ``make signoff``, so
       release 1.5 could never sign off, and after a lock of release 1.5's
       files releases 1.4 and 1.4.1 fail the lock at their own commits.
     - high
     - Only the limits stay locked while release 1.5 is built, and its RTL,
       testbench and cases are locked once it signs off. Releases 1.4 and
       1.4.1 are rebuilt from their commits, and their final DEFs and the
       sign-off's slack and electrical checks are compared with their
       records. A full sign-off of an older release restores that release's
       lock for the time of the change.
     - lock check in ``make ci`` and ``make signoff``; ``make release-1.4``
       and ``make release-1.4.1``
   * - R15
     - A 1.2 GHz grade that needs a sixth weight-path stage either fails
       release 1.5's lock or changes release 1.5's sources, and built from
       release 1.5's RTL it reads 0x4E421500 although its base layers
       differ, so software cannot tell the grades apart by the ID.
     - medium
     - The faster grade is a release of its own (2.0), with its own
       base-layer code (0x20) in the ID and its own lock, and release 1.5 is
       then built from its commit.
     - open: the faster grade's bench (ID read) and lock do not exist yet;
       the trial at 833.3 ps (``runs/closure.rst``, section 8) is no release
