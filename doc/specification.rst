.. ===========================================================================
.. specification.rst: Nemours-BC design specification
.. ===========================================================================

===============================
Nemours-BC design specification
===============================

1. Design
=========

Nemours-BC is the basecaller engine of a portable sequencing SoC. It takes
int16 nanopore samples on a 64-bit AXI4-Stream, runs a fixed convolutional
network on 32 INT8 multiply-accumulate lanes, and sends greedy CTC base calls
on a 32-bit AXI4-Stream. The network has a front-end convolution, three
residual blocks of time-channel separable convolutions with
squeeze-excitation, and a final 64-to-5 layer. Weights, biases and scales are
loaded over APB. The engine is sized for a 512-channel flow cell sampled at
4 kHz, which needs 2.05 M samples/s plus chunk overlap.

The block is hardened flat on ASAP7 as one level, ``nemours_bc``, with ten
SRAM macros, at 1.0667 GHz (937.5 ps) at SS, 0.63 V, 100 C. The ports,
registers and the outcome of every request that can meet another are given in
the interface specification (Nemours-BC interface specification). This
document gives the arithmetic, the memory image, the units, the schedule, the
clocks and the floorplan.

The fixed names are listed in the following table.

=========================================  =========================================
Item                                       Name
=========================================  =========================================
level, top module, sign-off configuration  ``nemours_bc``, ``signoff/nemours_bc.toml``
core clock, APB clock                      ``clk`` (937.5 ps), ``pclk`` (10 ns)
resets (active low, asynchronous inputs)   ``rst_n`` (core), ``presetn`` (APB)
modes                                      ``func``, ``shift`` (scan shift, both clocks at 10 ns)
RTL module prefix                          ``nbc_``
=========================================  =========================================

2. Arithmetic
=============

2.1 Number formats
------------------

All activations are signed INT8. Weights are signed INT8. Biases are signed
16-bit values, sign-extended to 24 bits and loaded into the accumulator before
the first product of a group. Scales are unsigned 16-bit values. Accumulators
are 24-bit two's complement and wrap on overflow. The made-up model of the
testbench never reaches the wrap, but the reference model wraps exactly as
the hardware does.

2.2 Rounding and saturation
---------------------------

``rhe(v, s)`` divides the integer ``v`` by ``2**s`` and rounds to the nearest
integer, with ties to the even integer. With ``q = floor(v / 2**s)`` and
``r = v - q * 2**s``, the result is ``q + 1`` if ``r > 2**(s-1)``, ``q + (q & 1)``
if ``r == 2**(s-1)``, and ``q`` otherwise. This holds for negative ``v`` too.

``sat8(v)`` clamps ``v`` to -128 to 127. ``relu(v)`` is ``max(v, 0)``.

``requant(acc, scale) = sat8(rhe(acc * scale, 16))`` converts a 24-bit
accumulator with a 16-bit unsigned per-channel scale to INT8.

2.3 Normalization
-----------------

A chunk header carries a signed 16-bit ``offset`` and a signed Q1.15
``scale``. Each raw int16 sample ``x`` becomes
``xn = sat8(rhe((x - offset) * scale_q115, 15))``. The difference is taken at
17 bits, so it never wraps. Samples that the chunk does not deliver (a short
chunk) are taken as ``xn = 0``.

2.4 Network
-----------

The network works on a chunk of ``T`` timesteps (1 to 256), made from ``5T``
raw samples. Channels are numbered 0 to 63, and a value outside the chunk
(timestep below 0 or at ``T`` and above, or sample index below 0) is 0.

Front-end convolution (stride 5, 20 taps, one input channel, 64 outputs, with
ReLU)::

    F[t][o] = relu(requant(bfe[o] + sum(k=0..19) Wfe[o][k] * xn[5t + k - 15], sfe[o]))

Residual block ``b`` (0 to 2) has dilation ``d = b + 1`` and input ``X``
(``F`` for block 0). Sub-layer A and sub-layer B each run a 9-tap depthwise
convolution followed by a 64-to-64 pointwise layer::

    U[t][c] = requant(bAd[c] + sum(k=0..8) WAd[c][k] * X[t + (k-4)d][c], sAd[c])
    A[t][o] = relu(requant(bAp[o] + sum(c=0..63) WAp[o][c] * U[t][c], sAp[o]))
    V[t][c] = requant(bBd[c] + sum(k=0..8) WBd[c][k] * A[t + (k-4)d][c], sBd[c])
    Z[t][o] = requant(bBp[o] + sum(c=0..63) WBp[o][c] * V[t][c], sBp[o])

Squeeze-excitation takes the chunk sums of ``Z``. ``S[c]`` is exact (at most
17 bits signed) and ``R = floor(65536 / T)`` (17 bits unsigned)::

    S[c] = sum(t=0..T-1) Z[t][c]
    M[c] = sat8(rhe(S[c] * R, 16))
    H[j] = relu(requant(bS1[j] + sum(c=0..63) WS1[j][c] * M[c], sS1[j]))      j = 0..7
    G[o] = requant(bS2[o] + sum(j=0..7) WS2[o][j] * H[j], sS2[o]) + 128      o = 0..63

``G`` is the Q0.8 gate, 0 to 255. The hard sigmoid ``clamp(x + 0.5, 0, 1)`` is
carried out by the saturation of ``requant`` and the offset of 128, with the
slope folded into ``sS2``. The rescale pass applies the gate and the residual
and gives the block output::

    Y[t][c] = relu(sat8(rhe(Z[t][c] * G[c], 8) + X[t][c]))

The final layer gives five 24-bit logits from the output ``Y`` of block 2.
Class 0 is the CTC blank and classes 1 to 4 are the bases A, C, G and T::

    L[t][k] = bF[k] + sum(c=0..63) WF[k][c] * Y[t][c]                     k = 0..4

2.5 Greedy CTC decoding
-----------------------

For each timestep, ``best`` is the lowest index whose logit equals the
largest, ``second`` is the largest of the other four logits, and the quality
is ``q = min(255, floor((L[best] - second) / 8))``, with the difference taken
at 25 bits, so the quality saturates at 255 from a margin of 2,040. A base
is sent when ``best`` is not 0 and differs from the ``best`` of the previous
timestep. At the start of every chunk the previous ``best`` is taken as 0, so
repeats never collapse across chunks.

Release 1.4 divides the margin by 16 and saturates from 4,080. ECO 1
(release 1.4.1) brought the division by 8 to release 1.4's silicon, and
release 1.5 takes it into the design. The three are told apart by the ID
register (Nemours-BC interface specification, section 4.2).

3. Memory image
===============

3.1 Banks and words
-------------------

The weight store holds 1,024 words of 256 bits in four banks of 256 words
(``u_wbank0`` to ``u_wbank3``). Word ``w`` lies in bank ``w / 256`` at row
``w mod 256``. Byte ``i`` of a word (bits ``8i+7`` to ``8i``) is the weight of
lane ``i``. The parameter bank ``u_pbank`` holds 256 rows of sixteen 16-bit
fields. Field ``f`` of a row is bits ``16f+15`` to ``16f``. It holds only
biases and scales, so a parameter read never meets a weight read.

3.2 Weight words
----------------

The weights are stored in schedule order, as the following table gives.
``h`` is the half (lanes 0 to 31 carry channels ``32h`` to ``32h+31``), ``k`` a
tap, ``c`` an input channel and ``j`` a squeeze-excitation hidden unit. Block
``b`` starts at word ``B = 40 + 324b`` (40, 364 and 688).

==================  =====================  =================
Layer               Word                   Byte ``i``
==================  =====================  =================
front end           ``20h + k``            ``Wfe[32h+i][k]``
block, A depthwise  ``B + 9h + k``         ``WAd[32h+i][k]``
block, A pointwise  ``B + 18 + 64h + c``   ``WAp[32h+i][c]``
block, B depthwise  ``B + 146 + 9h + k``   ``WBd[32h+i][k]``
block, B pointwise  ``B + 164 + 64h + c``  ``WBp[32h+i][c]``
block, SE layer 1   ``B + 292 + 2j + h``   ``WS1[j][32h+i]``
block, SE layer 2   ``B + 308 + 8h + j``   ``WS2[32h+i][j]``
final layer         ``1012 + 2k + h``      ``WF[k][32h+i]``
==================  =====================  =================

Words 0 to 1,021 are used, and words 1,022 and 1,023 are never read.

3.3 Parameter rows
------------------

A 64-channel bias or scale set takes four rows: channel ``c`` is field
``c mod 16`` of row ``P + c / 16``. Block ``b`` starts at row ``P = 8 + 42b``
(8, 50 and 92). The rows are listed in the following table. Unused fields are
0.

=================================  ====================  ====================
Layer                              Bias rows             Scale rows
=================================  ====================  ====================
front end                          0 to 3                4 to 7
block, A depthwise                 ``P`` to ``P+3``      ``P+4`` to ``P+7``
block, A pointwise                 ``P+8`` to ``P+11``   ``P+12`` to ``P+15``
block, B depthwise                 ``P+16`` to ``P+19``  ``P+20`` to ``P+23``
block, B pointwise                 ``P+24`` to ``P+27``  ``P+28`` to ``P+31``
block, SE layer 1 (fields 0 to 7)  ``P+32``              ``P+33``
block, SE layer 2                  ``P+34`` to ``P+37``  ``P+38`` to ``P+41``
final layer (fields 0 to 4)        134                   none
=================================  ====================  ====================

Rows 0 to 134 are used. The weights take 32,704 bytes and the parameters
4,320 bytes, which agrees with the model's 35 KB.

3.4 Packing
-----------

``model/pack_image.py`` builds the image from the model's tensors and fails if
a layer does not fit its words, if two layers share a word or a row, or if a
weight lands in the parameter bank.

4. Units
========

The RTL has one module per file. The units are listed in the following table.

==================  =========================================  ==========================================================
Unit                Module                                     Function
==================  =========================================  ==========================================================
sample slice        ``nbc_sample_slice``                       two-beat register slice at the sample pins
front end           ``nbc_frontend``                           header capture, normalization, 20-sample window
MAC lanes           ``nbc_mac_array``, ``nbc_mac_lane``        9-bit by 8-bit multiply, 24-bit accumulate, reduction tree
requantizer         ``nbc_requant``                            snapshot, four scale units, 32-wide rescale path
squeeze-excitation  ``nbc_squeeze``                            chunk sums, mean, hidden units, 64 gate registers
CTC decoder         ``nbc_ctc_decoder``                        argmax, quality, repeat collapse, output FIFO
sequencer           ``nbc_sequencer``                          chunk and layer schedule, addresses, hand-off timing
weight store        ``nbc_weight_store``                       four weight banks, parameter bank, staging register
activation store    ``nbc_act_store``                          two chunk buffers, line buffer, read and write muxes
APB and control     ``nbc_apb_regs``                           registers, window, crossings to ``clk``
SRAM wrappers       ``nbc_sram_256x256``, ``nbc_sram_64x256``  kit macros
cell wrappers       ``nbc_clock_gate``, ``nbc_sync``           clock gate, synchronizers
reset synchronizer  ``nbc_reset_sync``                         reset of each domain
==================  =========================================  ==========================================================

The lanes act as channels for depthwise taps and for the rescale pass, and as
output channels for pointwise layers, the front end and SE layer 2. There one
activation byte is broadcast to all 32 lanes. The final layer and SE layer 1
are dot products: each lane multiplies its own channel and the reduction tree
sums the 32 products, so one output half takes one cycle. The requantizer
converts a 32-channel snapshot in 8 cycles, which fits the shortest group
(9 cycles).

5. Memories
===========

The ten macros are listed in the following table. ``fakeram7_256x256`` is
33.25 by 84 um and ``fakeram7_64x256`` is 33.25 by 46.8 um. Both have all
signal pins on one vertical edge on M4 and no write mask. Their Liberty is
typical only, so every figure that rests on it is an estimate.

=====================================  ==================  =============================================
Instances                              Macro               Contents
=====================================  ==================  =============================================
``u_wbank0`` to ``u_wbank3``           fakeram7_256x256    weights in schedule order (section 3.2)
``u_pbank``                            fakeram7_256x256    biases and scales (section 3.3)
``u_cbuf0_lo``, ``u_cbuf0_hi``         fakeram7_256x256    chunk buffer 0, word = timestep
``u_cbuf1_lo``, ``u_cbuf1_hi``         fakeram7_256x256    chunk buffer 1, word = timestep
``u_linebuf``                          fakeram7_64x256     sub-layer A rows, word = 2 (t mod 32) + half
=====================================  ==================  =============================================

``lo`` holds channels 0 to 31 and ``hi`` channels 32 to 63, byte ``i`` for
channel ``32h + i``. The chunk buffers are ping-ponged: the front end writes
buffer 0, block 0 reads 0 and writes 1, block 1 reads 1 and writes 0, block 2
reads 0 and writes 1, and the final layer reads 1. Every SRAM is single-port,
and the schedule never reads and writes one macro in the same cycle.
Assertions in the stores check this on every cycle.

6. Pipeline
===========

The weight path has five register stages from the weight-address register to
the accumulator (``PIPE_DEPTH`` = 5). Requirement 5 allows six, and the spare
stage is kept for layout. The stages are listed in the following table.

=====  ==============================================================  ==============================
Cycle  Stage                                                           Place
=====  ==============================================================  ==============================
0      weight and parameter address registers to the macro pins        sequencer, toward the south leg
1      SRAM read, first bank mux level, ``WR`` register                channel mouths of the weight row
2      second bank mux level, transport across the joint, ``WL``       lane array
3      multiply, ``P`` register (17 bits)                              lane
4      bias-load select and 24-bit add, ``ACC`` register               lane
=====  ==============================================================  ==============================

The activation word follows the same timing from the activation stores to
each lane's ``AL`` register or to the broadcast byte. The accumulate loop,
from ``ACC`` through the bias-load select and the 24-bit adder back to
``ACC``, sets the clock. Every lane must keep at least 25 ps of setup slack on
it at SS and FF after routing, because a revised model may widen the
accumulator by two bits.

A group's bias words are read before the group starts and loaded into the
lanes' 16-bit bias registers. Its scale words are read when its snapshot is
taken. At a depthwise rate three groups are in flight, and a scale loaded
with the bias would overwrite one still in use.

The sample path starts at a register slice of two beats at the pins (the
interface specification, section 2.3), so that every sample input ends at a
register and the header arithmetic starts from one. A sample beat's samples
then pass the stages listed in the following table, one sample a cycle. The
cycles count from the cycle in which the beat is accepted at the port, for
the first sample of a beat that the front end takes at once.

=====  ==============================================================  ==============================
Cycle  Stage                                                           Register
=====  ==============================================================  ==============================
0      handshake at the port                                           slice, main or spare beat
1      front end takes the beat (a header: ``T``, offset, scale, tag)  beat buffer, header fields
2      first sample issued, difference to the offset (17 bits)         ``difference``
3      product with the two halves of the scale                        ``part_low``, ``part_high``
4      sum of the halves                                               ``product``
5      round half to even at bit 15                                    ``rounded``
6      saturation to INT8                                              staging byte
=====  ==============================================================  ==============================

The slice adds one cycle to this path. Five staging bytes shift into the
20-byte window together when the window is free, and the lanes read the
window for the front-end convolution.

7. Schedule and throughput
==========================

7.1 Phases of a chunk
---------------------

A chunk runs in eleven phases: the front end, then for each block the fused
sub-layers, the squeeze-excitation and the rescale pass, then the final
layer. The front end stalls the sample stream outside its phase, except
while it drops surplus beats of the current chunk. The register slice then
fills to two beats, and TREADY is low until the front end takes beats
again.

7.2 Fused sub-layers
--------------------

Sub-layer A of a block runs ahead of sub-layer B by ``4d + 1`` timesteps.
Step ``s`` (0 to ``T + 4d``) runs A at timestep ``s`` if ``s < T`` and B at
timestep ``s - 4d - 1`` if that is 0 or more, in the order A depthwise, A
pointwise, B depthwise, B pointwise. A's output row goes to the line buffer
(26 live rows at ``d = 3``). It is written while B runs its pointwise and the
line buffer is otherwise idle, a whole step before B's depthwise reads it.
Absent slots at the start and end of a chunk are skipped. B's depthwise at
timestep ``t`` starts only after A's rows up to ``min(t + 4d, T - 1)`` are
stored, and the sequencer waits for that where skipped slots would otherwise
let it start early (``T`` below ``4d + 2`` and the last steps of every chunk).
An assertion checks every line-buffer read against the row written for it.

7.3 Squeeze-excitation and rescale
----------------------------------

B's outputs are summed per channel as they are written. After the chunk the
mean, SE layer 1 (dot products, 16 cycles) and SE layer 2 (8 cycles a half)
give the 64 gates. The rescale pass then rewrites B's output in place, two
cycles a half, reading and writing each output macro in different cycles.

7.4 Output back-pressure
------------------------

The decoder's output FIFO (16 entries) stalls the sequencer only at the
boundaries of the final layer's timesteps. The sequencer starts a timestep
only when the FIFO has room for every base still in flight and the chunk's
TLAST beat.

7.5 Cycle budget
----------------

Requirement 2 allows 1,000 cycles per output timestep. The budget for
``T = 24`` is given in the following table.

===================================================================  ======
Work per timestep                                                    Cycles
===================================================================  ======
front-end convolution, 20 taps by 2 output halves                    40
six sub-layers, depthwise 9 x 2 plus pointwise 64 x 2                876
three rescale passes, 2 cycles a half                                12
final layer by reduction, 5 outputs by 2 halves                      10
squeeze-excitation, about 100 cycles a block a chunk, over 24         13
phase changes, about 17 cycles for each of 11 phases, over 24         8
total                                                                about 959
===================================================================  ======

The lane count stays at 32, because at 30 lanes or fewer the budget is
exceeded. The testbench measures the figure on the sustained workload (two
24-timestep chunks, weights loaded beforehand) as the cycles between the
TLAST beats of the two chunks, divided by 24.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

``clk`` and ``pclk`` are asynchronous. The APB side holds the address, data
and direction of a window access while a level request crosses to ``clk``
through a two-flop synchronizer, and the core holds its result while the
acknowledge crosses back (qualified crossings). Status bits cross through
``nbc_sync``.

8.2 Resets
----------

Each domain has a reset synchronizer (``nbc_reset_sync``): two flops that
assert asynchronously and release synchronously, followed by two plain flops.
The output of the plain flops is the domain's fully synchronous reset, and
every control flop and every handshake output uses it. No reset edge
reaches the data input of a flop without synchronization, so an SRAM write
enable can never be half-reset. ASAP7 has no scan flop with an asynchronous
reset, which is a second reason for synchronous resets.

A reset of one domain alone must not lose, invent or falsely complete a
transfer. The core keeps a flag that is set by its reset. Once out of reset
the core waits until the APB side's acknowledge is low, raises a reset
request, and clears the flag on the acknowledge that follows. The APB side
acknowledges while it sees both the flag and the reset request through
synchronizers and has no window request up, having ended any outstanding
window access with PSLVERR. An acknowledge left high from an earlier reset
therefore never clears the flag of a later one. Until the flag is cleared
the core takes no request, so a request level left over from before the
reset is never taken as new. An APB reset clears the request level, and the
core drops its acknowledge when it sees that. The staging register of the
window has no reset, so neither reset changes it, and a window write that
meets the core's first edge in reset is not performed.

8.3 Test
--------

Scan is full scan with 16 chains, 15 on ``clk`` and one on ``pclk``, swapped
and stitched by location in the layout scripts. ``scan_mode`` bypasses the
reset synchronizers and ``scan_en`` drives the test enable of every clock
gate. Clock gates (ICGx1) are instantiated through ``nbc_clock_gate`` on the
lane operand registers, the bias registers, the snapshot, the
squeeze-excitation registers, the decoder and the configuration registers.
``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds ``scan_mode``
at 1 and leaves ``scan_en`` free with its 4.5 ns budget.

9. Floorplan
============

The outline is an L: a bounding box of W by H with a notch of 0.45 W by
0.5 H at the north-east corner, which is kept for the flow-cell readout
controller. The notch has no rows, cells, wires or grid, and the LEF abstract
describes the L with an OVERLAP shape. The first estimate is 330 by 260 um
(notch 148.5 by 130 um, L area 66,500 um2), which gives 53% utilization for
26,693 um2 of macros and about 8,600 um2 of synthesized cells.

The first synthesis gave 41,179 cells in about 7,300 um2, below the planned
8,600 um2, and the outline sized for 53% over the L came out at 321.84 by
253.8 um, with the notch corner at (177.0, 126.9) um and an L area of
62,358 um2. The chunk-buffer row then sets the width of the west leg, so the
blocked strip beside the notch is 2.9 um wide instead of 8.5 um.

The five south-leg banks stand in a row along the south edge from the east
corner westward, in pairs that face each other across 20 um pin channels,
in orientations MY and R0 only so that the M4 pins stay horizontal. The chunk
buffers stand in a row along the north edge of the west leg, also in facing
pairs, and the strip between that row and the notch edge is blocked. The
lanes, requantizer and sequencer lie at the joint of the L, with the line
buffer beside the lanes. The front end lies at the notch's vertical edge,
with the sample pins on it, and the register slice's flops stand in a strip
along that edge beside the pins. The decoder lies in the south-west corner under
its pins on the south edge. APB, the clocks, the resets and the scan pins
enter on the west edge, ``clk`` at the height of the joint.

The clock tree runs as a trunk of four repeaters from the ``clk`` pin on the
west edge to the joint, and from there in balanced branches to the lanes, the
channel-mouth registers, the requantizer and the decoder. Its wires are
estimated on M5. The SRAM clock pins are hung on the register tree so that
each macro is clocked about 50 ps before the registers, which covers its
hold time. ``pclk`` has a small tree of its own.

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps, which are the
block's supply pins. M8 and M9 belong to the chip. Static IR drop is analyzed
with the chip's M8 straps crossing the block's M7 straps at one pair every
30 um. Each 256x256 macro is taken at 4 mW and the 64x256 at 1.5 mW.
