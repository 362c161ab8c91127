.. ===========================================================================
.. interface.rst: Nemours-BC ports, registers and transfer rules
.. ===========================================================================

===================================
Nemours-BC interface specification
===================================

1. Ports
========

Nemours-BC has two clock domains, ``clk`` for the streams and the engine and
``pclk`` for APB. All ports are listed in the following table. Every input is
sampled on the rising edge of its clock, and every output comes from a
register of its clock's domain.

=====================  =====  ======  ========  ==========================================
Port                   Dir    Width   Clock     Function
=====================  =====  ======  ========  ==========================================
``clk``                in     1       \-        core clock, 937.5 ps
``rst_n``              in     1       async     core reset, active low
``pclk``               in     1       \-        APB clock, 10 ns
``presetn``            in     1       async     APB reset, active low
``s_axis_tdata``       in     64      clk       sample stream data
``s_axis_tuser``       in     17      clk       bits 15:0 read tag, bit 16 header beat
``s_axis_tlast``       in     1       clk       last beat of a chunk
``s_axis_tvalid``      in     1       clk       sample stream valid
``s_axis_tready``      out    1       clk       sample stream ready
``m_axis_tdata``       out    32      clk       base-call data
``m_axis_tlast``       out    1       clk       last beat of a chunk
``m_axis_tvalid``      out    1       clk       base-call valid
``m_axis_tready``      in     1       clk       base-call ready
``apb_psel``           in     1       pclk      APB select
``apb_penable``        in     1       pclk      APB enable
``apb_pwrite``         in     1       pclk      APB direction
``apb_paddr``          in     16      pclk      APB byte address
``apb_pwdata``         in     32      pclk      APB write data
``apb_prdata``         out    32      pclk      APB read data
``apb_pready``         out    1       pclk      APB ready
``apb_pslverr``        out    1       pclk      APB error
``scan_en``            in     1       clk/pclk  scan shift enable
``scan_mode``          in     1       \-        scan mode, 0 in use
``scan_in``            in     16      clk/pclk  scan chain inputs
``scan_out``           out    16      clk/pclk  scan chain outputs
=====================  =====  ======  ========  ==========================================

``scan_en`` and ``scan_mode`` are held at 0 in use. ``scan_out`` is driven by
the chains once they are stitched in the layout, and is 0 in the RTL.

2. Sample stream
================

2.1 Chunk format
----------------

A chunk is one header beat followed by ``ceil(5T / 4)`` sample beats, with
TLAST on its last beat. The header beat has TUSER bit 16 set. Its fields are
listed in the following table.

==============  =====================================================
Bits            Field
==============  =====================================================
TDATA[15:0]     ``offset``, signed
TDATA[31:16]    ``scale``, signed Q1.15
TDATA[40:32]    ``T``, unsigned, timesteps in the chunk (1 to 256)
TDATA[63:41]    ignored
TUSER[15:0]     read tag of the chunk
==============  =====================================================

Each sample beat carries four int16 samples, sample ``4n + j`` of the chunk
in TDATA[16j+15:16j]. Samples past ``5T - 1`` in the last beat are ignored.
TUSER bit 16 must be 0 on every beat but a header. Inside a chunk that the
front end has taken, TUSER is ignored on a sample beat, bit 16 included, but
after a core reset the next beat with bit 16 set is taken as a header
(section 5.2), so a sample beat of a cut chunk that carried it would start a
chunk that was never sent.

2.2 Framing
-----------

TLAST frames every chunk. The rules are listed in the following table.

====================================================  ===============================================================
Case                                                  Outcome
====================================================  ===============================================================
TLAST on the expected last beat                       normal chunk
TLAST earlier (a short chunk)                         the missing samples are taken as normalized 0
more beats than expected before TLAST                 surplus beats are accepted and dropped
header beat with TLAST                                all ``5T`` samples are taken as normalized 0
``T`` = 0 or ``T`` above 256                          the chunk is dropped up to its TLAST and answered with one
                                                      error beat (section 3.2) carrying its tag
beat without TUSER bit 16 while a header is expected  accepted and dropped, one a cycle while ENABLE is 1
====================================================  ===============================================================

A header is expected after reset and after each TLAST. While a header is
expected and CTRL.ENABLE is 0 (as seen in the core), the front end takes no
beat. Inside a chunk the front end takes no beat while its window is full,
which happens outside the front-end phase and whenever the source runs ahead
of the lanes. A chunk is processed whole before the front end takes the next
header.

2.3 Register slice
------------------

The stream enters through a register slice of two beats at the block's edge
(``nbc_sample_slice``), and the front end takes its beats from the slice.
Every input of the stream reaches the slice's registers through their load
selects alone, with no arithmetic on the way, and TREADY is driven by a
register. TVALID drives only the slice's valid flags and TREADY. The slice hands the beats on in the order in which
they were accepted, and never loses, repeats or reorders one, whatever the
pattern of TVALID. Its rules are listed in the following table.

==========================================  ===============================================================
Case                                        Outcome
==========================================  ===============================================================
TREADY in a cycle                           high exactly when the slice holds fewer than two beats at the
                                            start of the cycle, the core is not in reset and no reset
                                            marker was pending in the cycle before (section 5.2)
beat accepted in cycle ``n``                offered to the front end from cycle ``n + 1``, once the beats
                                            accepted before it have been taken
front end taking a beat in every cycle      the slice accepts one beat a cycle without a gap
front end taking no beat                    the slice fills to two beats, and TREADY is low from the cycle
                                            after the one in which the second is accepted
==========================================  ===============================================================

A beat accepted at the port is therefore one cycle later at the front end
than it would be without the slice, and while the front end takes nothing
(CTRL.ENABLE at 0 with a header expected, or outside the front-end phase) two
beats wait in the slice. A chunk is taken by the front end when its header
is, and a header held in the slice does not start a chunk.

3. Base-call stream
===================

3.1 Beats
---------

Each beat carries one base or ends a chunk. The fields of TDATA are listed in
the following table.

=============  ========================================================
Bits           Field
=============  ========================================================
[15:0]         read tag of the chunk (0 in a reset marker)
[23:16]        quality, 0 to 255 (0 in a TLAST beat)
[26:24]        base: 1 A, 2 C, 3 G, 4 T; 0 in a TLAST beat
[27]           0
[28]           error: the chunk was dropped for its ``T``
[29]           reset marker
[31:30]        0
=============  ========================================================

The quality is the margin of the largest logit over the second, divided by 8,
and saturates at 255 (Nemours-BC design specification, section 2.5).

3.2 Order
---------

The bases of a chunk come in time order, followed by exactly one TLAST beat
with base 0. A chunk with no bases still sends its TLAST beat. A dropped
chunk (``T`` out of range) sends only its TLAST beat, with the error bit set.
Chunks come out in the order of their headers. TDATA and TLAST hold while
TVALID is high and TREADY is low. With TREADY held low the FIFO fills and the
engine waits at its next timestep boundary of the final layer, and no beat is
lost.

4. APB
======

4.1 Protocol
------------

The slave follows APB (AMBA 3) without PSTRB or PPROT. Register accesses
complete in their access phase without wait states, and unmapped addresses
answer without wait states as well. Window accesses, accepted or refused,
take a free number of wait states, with PREADY low. These rules hold for an
access that starts after the APB logic has left reset (section 5.4). PRDATA
is 0 except on a successful read. PSLVERR is valid with PREADY.

4.2 Address map
---------------

The address map is given in the following table. ``paddr[1:0]`` are ignored.

===============  ========  ====  ===============================================
Address          Name      Type  Function
===============  ========  ====  ===============================================
0x0000-0x9FFF    WINDOW    RW    memory image (section 4.4)
0xC000           CTRL      RW    bit 0 ENABLE, reset 0; bits 31:1 read 0
0xC004           STATUS    RO    bit 0 STOPPED, bit 1 CORE_RESET
0xC008           ID        RO    identification, reads 0x4E421500
other            \-        \-    PSLVERR, no effect, PRDATA 0
===============  ========  ====  ===============================================

A write to STATUS ends with PSLVERR and has no effect.

A write to ID ends with PSLVERR and has no effect. The fields of ID are
given in the following table.

=======  ===============  ==============================
Bits     Field            Value
=======  ===============  ==============================
[31:16]  design code      0x4E42
[15:8]   base release     0x15 (release 1.5)
[7:0]    metal revision   0x00
=======  ===============  ==============================

Software tells the releases apart by a read of 0xC008, as the following
table shows. Release 1.4 has no ID register and divides the margin by 16,
and ECO 1 (release 1.4.1, a metal change of release 1.4) reads 0x4E421401
and divides by 8 as release 1.5 does. The other registers and the window
behave alike in all three.

=============  =====================  ================
Release        Read of 0xC008         Quality divisor
=============  =====================  ================
1.4            PSLVERR, PRDATA 0      16
1.4.1 (ECO 1)  0x4E421401             8
1.5            0x4E421500             8
=============  =====================  ================

4.3 Status and control
----------------------

ENABLE lets the engine accept chunks. A write to CTRL takes effect at the end
of its setup phase. Cleared, ENABLE stops the engine at the next chunk
boundary: the chunk in progress, its output included, completes. A header
that reaches the front end as ENABLE clears may be taken or held, and
STOPPED shows which.

STOPPED reads 1 when the core sees ENABLE at 0 and no chunk is in progress
(a chunk is in progress from the taking of its header until it has been
computed in full and its TLAST beat has been taken, an error chunk
included). STOPPED reads 0 while the core is in reset. Beats held in the
register slice (section 2.3), a header among them, do not clear STOPPED, and
they are handed to the front end in order once ENABLE is set again.
STOPPED follows the core within three ``pclk`` cycles.
CORE_RESET shows the core's reset flag (section 5.2). It reads 1 within
7 ``pclk`` cycles after ``rst_n`` falls, stays 1 while the core is in
reset, and reads 0 again within 10 ``pclk`` cycles after ``rst_n`` rises
while the APB logic is out of reset.

4.4 Window
----------

The window holds the memory image of the specification, section 3: bank
``paddr[15:13]`` (0 to 3 the weight banks, 4 the parameter bank), row
``paddr[12:5]`` and 32-bit word ``paddr[4:2]`` of the 256-bit row, word 0
holding bits 31:0. Window accesses are accepted only while the engine is
stopped. The core decides when the request reaches it, so an access that
meets a change of ENABLE may be accepted or refused. The outcome of each
access is given in the following table.

===============================================  ===========================================================
Access                                           Outcome
===============================================  ===========================================================
write, word 0 to 6, engine stopped               the word goes into slot ``paddr[4:2]`` of a 256-bit staging
                                                 register; the SRAM is not written
write, word 7, engine stopped                    slot 7 is filled, then the whole staging register is written
                                                 to the bank and row of this access
read, engine stopped                             PRDATA is the word from the SRAM; the staging register is not read
any window access, engine not stopped            PSLVERR, no effect, PRDATA 0
any window access refused for CORE_RESET         PSLVERR, no effect, PRDATA 0 (section 5.2)
===============================================  ===========================================================

The SRAMs have no write mask, so a row is always written whole. To load a
row, write its words 0 to 6 in any order and word 7 last. The staging
register keeps its slots between rows and through both resets, so a row
written with some of words 0 to 6 left out gets what those slots last held.
After power-up the slots hold no defined value until they are written. Only
a stopped engine reads the banks, so a window access never meets an engine
access.

5. Resets
=========

5.1 Both domains
----------------

Either reset may assert at any time and for any length. Each is synchronized
in its own domain, so the logic behind a port enters reset two or three
cycles of its clock after the reset input falls, and leaves it four cycles
after it rises. No port completes a transfer while the logic behind it is in
reset: TREADY, TVALID and PREADY are low during it. The reset marker of
section 5.2 also follows the power-up reset.

5.2 Core reset alone
--------------------

A core reset drops the chunk in progress, the beats held in the register
slice and every base not yet sent. The weights and parameters in the SRAMs
are kept, and so are CTRL and the staging register. A window write that ends
with PSLVERR because of a core reset is repeated by itself, because the
slots written before it are kept.

Each core reset sets the core's reset flag, which STATUS.CORE_RESET shows.
The flag is cleared only by an acknowledge that the APB side gives after it
has seen the flag of this reset and ended any open window access, and the
core takes no window request while the flag is set. The outcome is listed in
the following table.

============================================  ==================================================================
Case                                          Outcome
============================================  ==================================================================
base-call stream after the reset              one TLAST beat with the reset marker set, tag 0, before anything else
meaning of the marker                         it ends every chunk whose header was accepted at the port before the
                                              reset and whose TLAST beat was not sent, a header dropped from the
                                              register slice included
sample stream after the reset                 TREADY stays low until the marker beat is accepted, then a header is
                                              expected (beats without TUSER bit 16 are dropped)
window access outstanding at the reset        ends with PSLVERR and has no effect, unless the core performed it
                                              before its reset, in which case it keeps its effect and ends with
                                              OKAY or PSLVERR
window access in the first cycle after it     PSLVERR when CORE_RESET is 1 in the first cycle of the access
                                              phase, accepted when it is 0 then
register access at any time                   normal
============================================  ==================================================================

5.3 Short core reset pulses
---------------------------

A pulse on ``rst_n`` is counted by the rising edges of ``clk`` at which
``rst_n`` is low. Its fall sets the synchronizer at once, so a pulse with no
such edge still resets the core, and ``rst_n`` must only stay low for at least
100 ps (the minimum pulse width of the synchronizer's flops is 60 to 81 ps
in the slow corner's Liberty, for input slews up to 80 ps). A pulse with
n such edges keeps the core logic in reset on n + 2 edges, from the third
edge after the fall. Every pulse has the outcome of section 5.2 with no
exception. The following table gives the outcome of the shortest pulses.

============================  ===================  ===================================================
Pulse                         Edges in reset       Outcome
============================  ===================  ===================================================
no edge (under one cycle)     2                    as any core reset
one cycle (one edge)          3                    as any core reset
two cycles (two edges)        4                    as any core reset
============================  ===================  ===================================================

For each of them the output FIFO is emptied and its bases are dropped, the
register slice is emptied and its beats are dropped, the next beat of the
base-call stream is the reset marker, and ``s_axis_tready`` is low from the
first edge in reset until the marker beat is accepted. Beats accepted between
the fall of ``rst_n`` and the first edge in reset, that edge included,
belong to the dropped chunk, and so does a beat held in the slice when the
pulse arrives, whether it is a header, a sample beat or a chunk's TLAST
beat. A beat offered on the sample stream in the first cycle after the logic
leaves reset is held off while the marker is pending, and is then handled as
after any reset (a beat without TUSER bit 16 is dropped).

5.4 APB reset alone
-------------------

An APB reset returns CTRL to 0, which stops the engine at the next chunk
boundary, and ends any window access without effect on the APB side. A window
write whose request the core has already taken completes in the SRAM. No
other write happens, and no request is seen by the core that the APB side did
not make. The staging register is kept. The engine and the streams are not
disturbed. An access that starts while the APB logic is in reset waits, with
PREADY low, until the logic leaves reset, and is then served as any other. A
window access started then with the engine stopped is accepted.

6. Throughput
=============

The engine takes at most 1,000 ``clk`` cycles per output timestep on the
sustained workload: two chunks of ``T = 24``, with weights loaded beforehand
and neither stream stalled.
