.. ===========================================================================
.. interface.rst : ports, fields, registers and ordering rules
.. ===========================================================================

=================================
Rodingite-ROB interface datasheet
=================================

1. Overview
===========

Rodingite-ROB accepts work requests from 1,024 queue pairs (QPs) in one
stream, stamps each with its QP's next sequence number, sends one
translation request per work request, and releases each request as one DMA
read request, or as one error completion, in per-QP sequence order.
Translation responses may return in any order. This document gives what is
seen at the ports of ``rob_top`` and of the hardened slice ``rob_slice``,
fully enough to verify the block from. The architecture and the floorplan
are in the specification.

Every data interface is valid/ready. A transfer happens on a rising edge of
its clock at which both valid and ready are high. Once an output's valid is
high, it stays high and its data stays unchanged until the transfer. Every
output is driven from a flip-flop.

2. Ports of ``rob_top``
=======================

The ports of the block are listed below. Widths are in bits, and the edge is
that of the base revision. The ECO revision moves both translation
interfaces to the east edge in the same order.

======================  =====  =====  ========  =========  =================
Port                    Dir    Width  Clock     Edge       Budget (base)
======================  =====  =====  ========  =========  =================
``clk``                 in     1      --        west       --
``rst_n``               in     1      async     west       --
``ring_clk``            in     1      --        west       --
``ring_rst_n``          in     1      async     west       --
``wr_valid``            in     1      clk       west       45%
``wr_ready``            out    1      clk       west       45%
``wr_data``             in     128    clk       west       45%
``xlt_req_valid``       out    1      clk       north      40%
``xlt_req_ready``       in     1      clk       north      40%
``xlt_req_data``        out    96     clk       north      40%
``xlt_rsp_valid``       in     1      clk       north      40%
``xlt_rsp_ready``       out    1      clk       north      40%
``xlt_rsp_data``        in     128    clk       north      40%
``dma_valid``           out    1      clk       east       40%
``dma_ready``           in     1      clk       east       40%
``dma_data``            out    128    clk       east       40%
``err_valid``           out    1      clk       east       45%
``err_ready``           in     1      clk       east       45%
``err_data``            out    64     clk       east       45%
``ring_in_valid``       in     1      ring_clk  west       50%
``ring_in_data``        in     48     ring_clk  west       50%
``ring_out_valid``      out    1      ring_clk  west       50%
``ring_out_data``       out    48     ring_clk  west       50%
``scan_en``             in     1      --        west       --
``scan_in``             in     71     --        west       --
``scan_out``            out    71     --        west       --
======================  =====  =====  ========  =========  =================

The budget is the share of the clock period taken outside the block, as
input delay for inputs and output delay for outputs. ``scan_en`` is low in
functional operation. Scan chains 0 to 47 run through the slices (chains
``12*s`` to ``12*s+11`` through slice ``s``), chains 48 to 67 hold the top's
``clk`` flip-flops and chain 68 its ``ring_clk`` flip-flops.

3. Field maps
=============

3.1 Work request
----------------

The work request carries the fields below. The QP selects the slice
(``qp[1:0]``) and the flow inside it (``qp[9:2]``).

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[63:0]       va        virtual address, passed to the translation request
[95:64]      length    byte count, passed to the DMA read request
[105:96]     qp        queue pair number
[127:106]    key       memory key, passed to the translation request
===========  ========  =====================================================

3.2 Translation request
-----------------------

One translation request leaves for every accepted work request, in the order
of acceptance. The tag names the entry that holds the request until it is
released.

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[7:0]        entry     entry inside the slice
[9:8]        slice     slice number, equal to ``qp[1:0]``
[73:10]      va        from the work request
[95:74]      key       from the work request
===========  ========  =====================================================

3.3 Translation response
------------------------

A response names its entry by the tag of the request. Bits that are not
listed are ignored.

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[63:0]       pa        translated address, ignored when ``fault`` is set
[73:64]      tag       ``{slice, entry}`` as sent in the request
[74]         fault     the translation failed
===========  ========  =====================================================

3.4 DMA read request
--------------------

A translated request that is not in error leaves as one DMA read request.

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[63:0]       pa        from the translation response
[95:64]      length    from the work request
[105:96]     qp        from the work request
[121:106]    seq       sequence number given at acceptance
[127:122]    --        zero
===========  ========  =====================================================

3.5 Error completion
--------------------

A request whose own translation failed, or that belongs to a QP in error,
leaves as one error completion.

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[9:0]        qp        from the work request
[25:10]      seq       sequence number given at acceptance
[27:26]      status    1: this request's translation failed;
                       2: flushed, because an earlier request of the QP
                       failed or the QP is in error
[28]         last      revision A0: zero. Revisions A1, B0: 1 when no later
                       request of the QP was appended to this request's
                       chain at its release in the slice (section 4.3)
[31:29]      --        zero
[63:32]      length    from the work request
===========  ========  =====================================================

4. Behaviour
============

4.1 Sequence numbers
--------------------

Each QP has a 16-bit sequence number. After a core reset every QP's number
is 0. Each accepted work request takes its QP's number, and the number then
increments by one, wrapping from 65,535 to 0.

4.2 Release order
-----------------

Every accepted work request leaves exactly once, as a DMA read request or as
an error completion, after its translation response has been accepted. The
releases of one QP leave in sequence order, counted over both outputs
together by the cycle of their transfer: a release of sequence ``n`` never
transfers after a release of sequence ``n+1`` of the same QP, on either
output. A release never leaves before the response to its own request.

The order between different QPs is free, with two exceptions that the
design keeps. Within one slice, when several entries are eligible at once
(each the oldest unreleased request of its QP, with its response accepted,
room in the output path, and for an error completion no earlier DMA read
request of its QP still to be transferred on ``dma_data``), the slice
releases first the
lowest-numbered eligible entry above the entry it released last, or else
the lowest-numbered eligible entry. Entry numbers are those of the tags.
Between slices, the release arbiter grants the waiting releases in order
of acceptance: the oldest DMA read request of each slice and every error
completion that waits in the top. A release that reached the arbiter within
the last two cycles ranks behind the others. A release reaches the arbiter
6 cycles after the transfer of its translation response. A DMA read request
behind another of its slice reaches it in the cycle after that one's grant
if that is later. An error completion that follows a DMA read request of
its own QP reaches it 5 cycles after that request's transfer on
``dma_data`` if that is later. An error completion can be granted from the
second cycle after it reaches the arbiter, and its grant shows as
``err_valid`` two cycles later when the error queue and the error output
buffer are empty. A grant of a DMA read request into an empty output
buffer shows as ``dma_valid`` in the next cycle. Releases accepted 16,384
or more requests ago rank as equal, and among them the lower slice goes
first. A request whose response was held back by a long translation miss
therefore goes ahead of every request accepted within the last 16,384,
however long it waited.

4.3 Faults and the error state
------------------------------

A response with ``fault`` set puts its request's QP in error. That request
leaves as an error completion with status 1. Every later request of the QP
(by sequence number) leaves as an error completion with status 2, until the
error state is cleared. Earlier requests of the QP are not affected. A
response with ``fault`` clear to a request of a QP in error still completes
that request as status 2. Its address is not used. A request whose own
translation failed leaves with status 1, also in a QP already in error.

The error state of a QP is cleared by a write of ``FLOW_CLEAR`` (section 5).
The slice applies the clear only when the QP holds no request inside the
slice. A clear of a QP that still holds requests is ignored and counted in
``CLEAR_IGNORED``. Software must write the clear only after it has received
every error completion of the QP and before it posts new work requests to
it. A work request of that QP accepted while the clear is pending may leave
either way.

Revision B0 behaves as A1 at every port and register; what follows of A1
holds for B0 too.

In revision A1 the error completion's bit 28, ``last``, is 1 when no later
request of the QP had been appended to the request's chain when the
request was released in its slice. Take a QP whose head request faults,
with its translation response transferred in cycle x and nothing else in
the block. A later request of the QP transferred at the work request port
in cycle x-2 or earlier gives the head's completion ``last`` = 0. One
transferred in cycles x-1 to x+4 gives it ``last`` = 1 and leaves after it
with an error completion of its own, also with ``last`` set when nothing
follows. With contention the head is released later and the window moves
with it, and a request that waits in the block's input for a credit
reaches its slice later by that wait. ``last`` = 1 thus never says that no
request of the QP is still in the block's input or on its way to it. At the
ports, a completion with ``last`` = 1 has no later request of its QP whose
translation request left by the sixth cycle after the completed request's
response, and one with ``last`` = 0 follows the transfer of a later request
of its QP at the work request port by at least 10 cycles. In revision A0
bit 28 is zero.

4.4 Responses that are not expected
-----------------------------------

A response whose entry is not waiting for a response (the entry is free, or
has already had its response) is accepted, dropped, and counted in
``RSP_DROPPED``. It changes no request. In derivative E192, whose slices
hold entries 0 to 191, a response whose entry field is 192 to 255 names
no entry and is handled the same way.

4.5 Throughput and latency
--------------------------

The block accepts one work request per cycle while its entries and its
translation request queue allow, and releases one request per cycle while
two or more QPs hold translated work and the outputs are ready. All traffic
may fall in one slice without loss of rate. One QP alone releases at most
every second cycle. The figures below are measured by the testbench.

=============================  ============================================
Figure                         Requirement
=============================  ============================================
accepted requests per cycle    at least 1.0 over a steady window
releases per cycle             at least 0.99 over the same window
head latency                   at most 10 cycles from the response transfer
                               to ``dma_valid`` high, without contention
chain gap                      at most 2 cycles between releases of one QP
                               alone in the block, next entry translated
=============================  ============================================

4.6 Back-pressure
-----------------

Any output ready may be low for any number of cycles. ``dma_ready`` low
stops only DMA read requests, and ``err_ready`` low stops only error
completions, except that a release waits for the earlier releases of its own
QP on the other output. With
``err_ready`` low, a DMA read request that waits for an earlier error
completion of its own QP (possible only after a ``FLOW_CLEAR`` written
before every error completion of the QP arrived) holds back the later DMA
read requests of its slice. ``xlt_req_ready`` low stops acceptance once the
translation request queue and the tags in flight fill it, and loses no
request. The block holds ``ENTRIES`` requests per slice (256; 192 in
derivative E192, whose tags name entries 0 to 191 only). When a slice
is full, acceptance stops at the first work request for that slice, since
work requests are accepted in order. The work request input may take up to
two work requests beyond the first one that finds its slice full. They wait
in order, without a tag, until an entry of that slice is released.

5. Register ring
================

5.1 Frames
----------

The ring has no ready. In every ``ring_clk`` cycle the node takes the frame
at ``ring_in_*`` and presents it at ``ring_out_*`` exactly two cycles later,
changed only when the frame is addressed to the node. A frame with
``ring_in_valid`` low passes with ``ring_out_valid`` low.

===========  ========  =====================================================
Bits         Field     Use
===========  ========  =====================================================
[31:0]       data      write data, or read data on the way back
[39:32]      address   register address
[43:40]      node      node number; this block is node 0
[44]         write     1 for a write, 0 for a read
[46:45]      status    0: new; 1: done; 2: not taken, repeat;
                       3: no such register
[47]         --        zero
===========  ========  =====================================================

A frame is addressed to the node when it is valid, its node field is 0 and
its status is 0. The node sets the status of every such frame, and for a
read that is done it also replaces the data. Other frames pass unchanged.

5.2 Registers
-------------

The registers are listed below. Counters are 32 bits wide, count in the
core domain, wrap, and are cleared by a core reset. A read of a counter
returns a copy that is at most 64 ``ring_clk`` cycles old. While
``STATUS`` bit 0 is low, a counter reads 0 or its copy from before the core
reset.

=======  =================  ====  =======================================
Address  Name               Type  Content
=======  =================  ====  =======================================
0x00     ``ID``             RO    revision A0: 0x524F_4201;
                                  revisions A1 and B0: 0x524F_4202;
                                  derivative E192: 0x524F_4502
0x01     ``STATUS``         RO    bit 0: core ready (out of reset and
                                  initialized); bit 1: a clear is pending;
                                  bits [31:2] read 0
0x02     ``FLOW_CLEAR``     WO    bits [9:0]: QP whose error state is
                                  cleared; bits [31:10] are ignored
0x03     ``RSP_DROPPED``    RO    responses dropped (section 4.4)
0x04     ``CLEAR_IGNORED``  RO    clears ignored (section 4.3)
0x05     ``FAULTS``         RO    responses with ``fault`` set that reached
                                  a waiting entry
=======  =================  ====  =======================================

A write to ``FLOW_CLEAR`` is taken (status 1) when the core is ready and no
clear is pending, and is not taken (status 2) otherwise. A taken clear is
pending until the core has applied it and the counter copies hold its
outcome, so a counter read that follows a ``STATUS`` read with bit 1 low
includes every clear that the core has applied. While the core is ready, a
clear is pending for at most 12 ``ring_clk`` cycles plus 30 ``clk`` cycles
(95 ns at 200 and 850 MHz). A read of ``FLOW_CLEAR`` returns 0. A write to
a read-only register or an access to an address not listed returns status
3.

6. Resets
=========

6.1 Core reset
--------------

``rst_n`` is asynchronous to ``clk`` and active low. It must stay low for at
least 16 ``clk`` cycles with ``clk`` running. Within 4 ``clk`` cycles of
``rst_n`` falling, ``wr_ready``, ``xlt_rsp_ready``, ``xlt_req_valid``,
``dma_valid`` and ``err_valid`` are low, and they stay low during the reset.
A core reset discards every request inside the block, restarts every
sequence number at 0 and clears the counters. After ``rst_n`` rises, the
block initializes its sequence numbers and then raises ``wr_ready`` and
``xlt_rsp_ready`` within 200 ``clk`` cycles. No port accepts a transfer
before that. The ring keeps running, and its frames see ``STATUS`` bit 0
low and clears not taken while the core is in reset or initializing.

6.2 Ring reset
--------------

``ring_rst_n`` is asynchronous to ``ring_clk`` and active low. It must stay
low for at least 8 ``ring_clk`` cycles with ``ring_clk`` running. It acts
through a two-stage synchronizer, so frames are lost as listed below. Edges
are the rising edges of ``ring_clk``, counted from the first one after
``ring_rst_n`` falls or rises, and a frame is sent at the edge that samples
it at ``ring_in_*``. Each boundary moves one edge later when the
synchronizer's first stage resolves late.

==========================  =========================================
Frames sent at              Outcome
==========================  =========================================
edge 1 after the fall       answered
edge 2 after the fall,      lost
up to edge 2 after the
rise
edge 3 after the rise and   answered
later
==========================  =========================================

``ring_out_valid`` is low from edge 3 after the fall up to edge 4 after the
rise. A ring reset alone leaves the core running. Every frame that is
answered, before and after the reset, shows the block's state: ``STATUS``
bit 0, the counters and the status of a ``FLOW_CLEAR`` write are as in
section 5.2, and ``STATUS`` bit 1 is as given below.

The reset drops a taken clear that the node has not yet passed to the core,
and ``STATUS`` bit 1 is then low after it. A clear that the node has passed
is applied, and bit 1 stays high until its outcome is in the counters, as
in section 5.2. A clear is passed to the core at most 8 ``ring_clk``
cycles plus 18 ``clk`` cycles after it is taken.

6.3 Both resets
---------------

The resets may assert and release in any order and at any time relative to
each other. A ring reset does not stop the crossing between the two clocks,
and a core reset ends the transfer in it, so neither waits for the other
side. A clear that is lost to a core reset has no further effect, because
the core reset clears every error state.

6.4 Integration rule for translation
------------------------------------

The tag carries no epoch. The translation unit must share the core reset
and must return no response for a request issued before a core reset. A
response that arrives for a free entry after a reset is dropped and
counted, but one that arrives for an entry reused after the reset cannot be
told apart from a true response.

7. Ports of ``rob_slice``
=========================

The slice is hardened once and placed four times. Its ports face the top's
spine on its north edge. All its outputs are driven from flip-flops, and it
registers every input before use. ``rst_n`` is synchronous to ``clk``, since
the top registers it.

======================  =====  =====  ======================================
Port                    Dir    Width  Use
======================  =====  =====  ======================================
``clk``                 in     1      core clock
``rst_n``               in     1      synchronous reset, active low
``alloc_valid``         in     1      allocate an entry
``alloc_flow``          in     8      flow number, ``qp[9:2]``
``alloc_fields``        in     64     length [31:0], seq [47:32], age [63:48]
``tag_valid``           out    1      entry allocated, a fixed latency later
``tag_entry``           out    8      the allocated entry
``entry_freed``         out    1      one entry was freed (entry credit)
``now_age``             in     16     the top's current acceptance count
``rsp_valid``           in     1      a response for this slice
``rsp_entry``           in     8      entry of the response
``rsp_fault``           in     1      fault bit of the response
``rsp_addr``            in     64     translated address
``rel_valid``           out    1      a release leaves the slice
``rel_error``           out    1      the release is an error completion
``rel_faulted``         out    1      status 1 rather than 2
``rel_flow``            out    8      flow of the release
``rel_age``             out    16     clamped acceptance stamp
``rel_addr``            out    64     translated address; in an error
                                      release of revision A1, bit 0 is
                                      ``last`` and [63:1] are unused
``rel_fields``          out    64     the entry's fields, as allocated
``rel_credit``          in     1      one slot freed in the top's buffer
``err_credit``          in     1      one slot freed in the top's error queue
``rel_sent``            in     1      one DMA read request of the slice
                                      left on ``dma_data``
``clear_valid``         in     1      clear the error state of a flow
``clear_flow``          in     8      that flow
``rsp_dropped``         out    1      one response dropped
``clear_ignored``       out    1      one clear ignored
``fault_seen``          out    1      one response accepted with fault set
``scan_en``             in     1      scan shift enable
``scan_in``             in     12     scan chain inputs
``scan_out``            out    12     scan chain outputs
======================  =====  =====  ======================================

The top holds ``ENTRIES`` entry credits per slice and spends one for each
``alloc_valid``, so an allocation always finds a free entry. ``tag_valid``
follows ``alloc_valid`` at the same fixed latency in every slice. The slice
starts with ``REL_CREDITS`` release credits and ``ERR_CREDITS`` error
credits after reset. It spends one release credit for each ``rel_valid``
with ``rel_error`` low and one error credit for each ``rel_error``, so the
top's buffers never overflow. Each kind is picked only once it holds a
credit of its own, so waiting releases of one kind never take the credits
of the other.
