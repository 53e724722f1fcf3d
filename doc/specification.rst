.. ===========================================================================
.. specification.rst : architecture, floorplan and timing plan
.. ===========================================================================

=============================
Rodingite-ROB specification
=============================

1. Design
=========

Rodingite-ROB is the per-flow ordered release buffer of one RDMA transmit
engine of a 400G SmartNIC. Work requests from 1,024 queue pairs (QPs) enter
in one stream. Each request is stamped with its QP's next sequence number,
held until its address translation returns, and released as a DMA read
request in per-QP order. A translation miss holds only the chain of its own
QP. The ports, fields, registers and ordering rules are given in the
Rodingite-ROB interface datasheet, which this document does not repeat.

The block is built in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V,
100 C) as two levels. ``rob_slice`` is hardened once and placed four times
(``u_slice0`` to ``u_slice3``). ``rob_top`` holds the four slices and the
top's own logic and is the block handed to chip integration. Slice ``s``
owns every QP with ``qp[1:0] == s``, and inside the slice the QP is the flow
``qp[9:2]``. A slice holds ``ENTRIES`` requests (256) for its 256 flows.

2. Storage
==========

Every store is a two-port register file of the kit behind a wrapper of the
project (``rob_rf_128x64``, ``rob_rf_64x64``). A read and a write of one row
in the same cycle return the old data, and no pipeline relies on that case
without a bypass. The 30 macros are mapped as shown below.

=================  =====  =====  ======  ===================================
Store              Level  Count  Rows    Mapping
=================  =====  =====  ======  ===================================
Descriptor, low    slice  2      128     bank ``entry[7]``, row
                                         ``entry[6:0]``, translated address,
                                         written by the response
Descriptor, high   slice  2      128     bank ``entry[7]``, row
                                         ``entry[6:0]``, ``{age[63:48],
                                         seq[47:32], length[31:0]}``,
                                         written at allocation
Next pointers      slice  1      64      row ``entry[7:2]``, 16-bit lane
                                         ``entry[1:0]`` written by mask,
                                         successor in bits [7:0] of the lane
Tail table         slice  1      128     row ``flow[7:1]``, 32-bit lane
                                         ``flow[0]``, the flow's tail entry
Entry table        slice  1      128     row ``entry[7:1]``, 32-bit lane
                                         ``entry[0]``, the entry's flow in
                                         bits [7:0], written at allocation
Sequence numbers   top    2      128     macro ``qp[9]``, row ``qp[8:2]``,
                                         16-bit lane ``qp[1:0]``
=================  =====  =====  ======  ===================================

Each descriptor macro has one writer, so a response and an allocation never
compete for a write port. Per-entry state is held in flip-flop vectors of
256 bits: allocated, responded, faulted, to-error, head, linked and the
two age marks (section 5.3). Two vectors of 256 bits mark each flow busy
and in error.

The plan held each flow's head entry and expected sequence number in the
second flow-state macro. The head of a flow is already marked by the
per-entry head bits, and the expected sequence number has no consumer, so
that macro holds the flow number of each entry instead. The walk needs that
number in the cycle after the pick, and the macro is read with the
descriptor in the pick cycle. This replaced 2,048 flip-flops and 256 clock
gates, and keeps the count of 30 macros.

3. Clocks and modes
===================

3.1 Clocks
----------

The block has two clocks and two modes. Their periods are listed below.

============  ============  ==============================  ============
Clock         Port          Functional (``func``)           Shift
============  ============  ==============================  ============
core          ``clk``       1.176 ns (850 MHz)              10 ns
ring          ``ring_clk``  5.0 ns (200 MHz), asynchronous  10 ns
============  ============  ==============================  ============

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. Cells and wires are derated by 5% (0.95 early, 1.05 late). The
register files get 10%, because their only timing view is typical and
serves every corner. The two clocks are asynchronous in both modes, and no
scan chain mixes them. Paths between them are bounded at one core period
and have no hold check, since the crossing of section 6.5 holds every word
stable before it is used. The mode is set by case analysis on ``scan_en``,
held at 0 in ``func`` and at 1 in ``shift``. The layout flow leaves
``scan_en`` free and gives it 8 core cycles of setup, because it changes
only between shift cycles. That bound also holds at the ``ring_clk``
registers and gates that it reaches, in place of the crossing's bound.
Clock gates use the kit's ICG
cell behind ``rob_clock_gate``, with the test enable tied to ``scan_en``,
so every gate is open in shift. The slice has one clock gate and the top 79.

3.2 Clock trees
---------------

Each level builds its own tree of ``clk``, and the top also builds the tree
of ``ring_clk``. The tree builder is limited to 20 ps of skew and 60 ps of
slew at both levels. At the top its buffers stand at most 80 um apart,
since the default spacing gave up to 14 levels and 570 ps along the row of
slices. The register files are taken off the clock before the tree is
built and hang on an early branch of their own (section 3.3). The slices
are sinks of the top's tree, and the tree builder balances each by the
insertion delay of the slice's timing view. The trees of release 1.1 are
listed below. Arrival, skew and slew are the sign-off command's figures on
extracted parasitics, where skew is the spread of the flip-flops' clock
arrival, and the counts come from the tree builder's log.

====================================  ========================  ========================  ======================  ======================
Figure                                ``rob_slice``, release    ``rob_top``, release      ``rob_slice``, g1000    ``rob_top``, g1000
                                      1.1 (R15)                 1.1 (R15)                 (R19)                   (R19)
====================================  ========================  ========================  ======================  ======================
``clk`` sinks                         2,773 flip-flops          7,512 flip-flops and
                                                                4 slice clock pins
``clk`` buffers and levels            110, 4 to 5 levels        598, 6 to 12 levels       61, 3 to 5 levels       630, 7 to 12 levels
``clk`` mean arrival, SS and FF       228.6 and 119.5 ps        514.3 and 282.2 ps        205.3 and 107.8 ps      503.0 and 273.4 ps
``clk`` skew, SS and FF               10.5 and 7.7 ps           17.0 and 26.8 ps          9.9 and 11.3 ps         21.6 and 17.1 ps
clock slew at TT                      37.2 ps                   38.6 ps                   42.6 ps                 40.4 ps
``ring_clk`` sinks and levels         none                      223 flip-flops,
                                                                2 levels
``ring_clk`` mean arrival, SS and FF  none                      90.9 and 51.2 ps                                  91.2 and 51.2 ps
====================================  ========================  ========================  ======================  ======================

The grade g1000 (R19) is measured in the same way, and a blank cell in
its columns equals release 1.1's figure.

The slice of release 1.1 is the slice of release 1.0, so its figures did
not change. The slice's timing view gives an insertion delay from its
clock pin of about 209 to 224 ps at SS and 114 to 117 ps at FF. In the top
the four slice clock pins arrive at 296.0 to 303.2 ps at SS and 156.7 to
174.5 ps at FF (R15), and the pin plus the view lands within about 10 ps
of the top's own flip-flops (mean 508.0 ps at SS in the flow's report).
In the grade g1000 (R19) the slice's timing view gives about 165 to
175 ps at SS and 96 to 98 ps at FF, and the slice clock pins arrive at
317.0 to 325.5 ps at SS and 173.8 to 179.3 ps at FF, against a mean of
489.0 ps for the top's own flip-flops at SS in the flow's report.
These figures rest on the slice's timing view and are estimates. Flat
timing across both levels checks them on the slice's own extracted
netlist.

3.3 Register-file clock
-----------------------

Every register-file input has 50 ps of hold in the typical-only view, 55 ps
with the derate, and the fast corner adds 8 ps of uncertainty. The macros'
clock pins are therefore driven ahead of the flip-flops, which meets most
of that hold by skew and gives the read paths the same time. The branch is
built differently at each level, as listed below.

=======  ===========================================  =====================
Level    Branch                                       Pin buffer size
=======  ===========================================  =====================
slice    a head buffer beside the root buffer on the  the size whose mean
         port's net, then one buffer at the clock     pin arrival at SS
         pins of each register file, one level        comes nearest to the
         shorter than the flip-flops' path            50 ps lead within
                                                      60 ps of slew
top      a chain of buffers from the nearest inner    the size whose mean
         net of the ungated tree, cut where its       pin arrival at FF
         arrival suits the lead at FF, then one       comes nearest to the
         buffer at each register file                 lead, sized again on
                                                      extracted wires after
                                                      whole chain stages
                                                      are added or removed
=======  ===========================================  =====================

The slice's branch hangs on the port's net because the far register files
fell up to 27 ps short of the lead when they hung on the root net. The top
uses a chain beside the macros because a long wire from a distant tap did
not scale with the corner (22 ps ahead at SS, 3 ps behind at FF). The
measured leads of the register files' clock pins over the flip-flops' mean
arrival in release 1.1 are listed below.

=========  ======  ===================  ============  ======================
Level      Corner  Release 1.1 (R15)    g1000 (R19)   Source
=========  ======  ===================  ============  ======================
slice      SS      88.3 ps              92.5 ps       final stage report
slice      FF      45.3 ps              42.2 ps       final stage report
top        SS      60.4 ps              62.7 ps       final stage report
top        FF      46.6 ps              43.0 ps       final stage report
=========  ======  ===================  ============  ======================

At the slice no pin buffer came nearer to 50 ps at SS than about 90 ps,
because the smaller sizes exceed the slew limit at the macros' clock pins.
The fast corner, where the hold is checked, gets 45.3 ps, and hold repair
pads the rest (section 9.4).

The grade g1000 builds the slice's pin buffers from SLVT cells and picks
their size by the mean pin arrival at FF, where the lead meets the hold,
so the lead at SS follows from that choice. Each of the seven buffers was
43.5 to 48.1 ps ahead at FF after the clock tree (R19). The grade's top
taps its chain in the first half of the tree, 10 buffers from the register
files, where release 1.1 used 11.

4. Resets
=========

4.1 Structure
-------------

Every flip-flop has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. ``rst_n`` and ``ring_rst_n`` each
enter a synchronizer of two plain flip-flops in their own domain at the west
end of the spine, so asserting and releasing either reset needs its clock to
run. The synchronized core reset reaches each slice through one flip-flop
placed at the slice's reset pin, so the slice's reset is synchronous at its
own level. Flip-flops without reset hold only data that a reset valid bit
qualifies, or per-entry bits that are cleared at allocation. The ring side of
the crossing (its request, command, two synchronizers and counter copies)
takes no ring reset and follows the core, which sets it through the crossing
(section 6.5).

4.2 Minimum lengths
-------------------

A reset must reach every flip-flop that it resets and leave the port
pipelines idle before it is released. The minimum lengths are
derived below, in cycles of the reset's own clock.

=====================  ====  ====
Step                   Core  Ring
=====================  ====  ====
synchronizer           3     3
slice reset register   1     0
pipeline flush         2     2
crossing               0     0
sum                    6     5
minimum                16    8
=====================  ====  ====

The synchronizer takes its two stages plus one cycle to capture the
asynchronous edge. The core reset then passes the flip-flop at each slice's
reset pin. The flush covers the slice's output registers and then the top's
spine registers behind them, or the node's two frame stages on the ring
side. A ring reset leaves the handshake of section 6.5 running, so the
crossing needs no ring cycles. A core reset holds the acknowledge high, and
the core lowers it no earlier than 6 cycles after the reset ends, once it
sees the request low. The core minimum of the Rodingite-ROB interface
datasheet, section 6.1, leaves 10 cycles for reset and spine pipeline
registers that placement may add. The ring minimum of section 6.2 leaves 3
cycles.

At power-up both resets are asserted together, and the ring side of the
crossing is set through the crossing. The acknowledge is high from the third
``clk`` edge after ``rst_n`` falls, the node's request is low from the third
``ring_clk`` edge after that level arrives, and its command carries no clear
one edge later. At the clock relation of the Rodingite-ROB integration
notes, section 3, this is within the ring minimum and before the core lowers
its acknowledge, so the ring side is known when the resets end. The core's
counter copy has no reset and is first loaded during the sequence sweep,
while the node's copies are held at zero.

4.3 Each reset alone
--------------------

A core reset alone empties every slice, clears the counters and restarts the
sequence numbers. When it ends, the sequencer sweeps the 128 rows of both
sequence macros in 128 cycles and writes zero. ``wr_ready`` and
``xlt_rsp_ready`` stay low until the sweep is done, and ``STATUS`` bit 0
(core ready) is the synchronized end of the sweep. The ring keeps its
registers and its frames during a core reset.

A ring reset alone returns the node's frame stages to idle and drops a
pending clear that is not yet in a raised request. Traffic keeps running,
and so does the handshake of section 6.5, so the node's core-ready level and
counter copies stay those of the core. Both resets may overlap in any order.
In every case the handshake goes on without waiting for the other side,
because a ring reset does not touch it and a core reset acknowledges the
request that it finds.

5. Slice
========

Four pipelines run every cycle, each at one operation a cycle. Cycles are
counted from the cycle in which a valid input is presented at the slice
pin. Every input is registered in cycle 0.

5.1 Allocation and append
-------------------------

The table below gives the allocation pipeline of one request.

=====  ============  ========================================================
Cycle  Stage         Work
=====  ============  ========================================================
0      input         ``alloc_valid``, flow and fields registered
1      allocation    the entry on offer is taken (found a cycle ahead by a
                     find-first over the free vector), allocated bit set,
                     high descriptor half written, flow number recorded,
                     tail table read and written with the new entry
2      append        old tail returned, flow busy and error bits read,
                     race compare, next pointer of the old tail written and
                     its linked bit set, head or to-error of the new entry
                     set, flow marked busy
4      tag           ``tag_valid`` and ``tag_entry`` at the slice pins
=====  ============  ========================================================

An append to a flow that is not busy makes the new entry its head at once.
An append to a flow in error sets the new entry's to-error bit. The tail
table is written in the same cycle as it is read, so an allocation to the
same flow in the next cycle already reads the new tail. This is the bypass
for back-to-back appends to one flow. ``tag_valid`` follows ``alloc_valid``
by 4 cycles in every slice.

5.2 Response
------------

A response is registered in cycle 0. In cycle 1 the slice checks that the
entry is waiting (allocated and not responded), writes the translated
address into the low descriptor half, and sets the responded bit, and the
faulted bit when ``rsp_fault`` is set. A faulted response writes no address.
A response to an entry that is not waiting is dropped and pulses
``rsp_dropped``. The entry is eligible in cycle 2.

5.3 Pick
--------

An entry is eligible when it is a head and responded and a credit of its
own kind is held: a release credit for a DMA read request, an error credit
for a faulted or to-error entry. An entry parked behind a DMA read request
of its flow (section 5.7) is not a head, so it is not eligible until that
request has been sent. A find-first with rotating priority picks
at most one eligible entry a cycle: the lowest-numbered eligible entry
above the last pick, or else the lowest-numbered eligible entry. The
rotating mask and the one-hot of the pick are kept in registers, so that
the find-first starts from registers.
In the pick cycle the credits are spent, and the next pointer, both
descriptor halves and the entry table of the entry are read. The picked
entry is masked out of the eligible vector at once and freed (allocated
and head cleared) in the next cycle, when the release register is also
loaded with the descriptor, the flow number, the clamped age and the error
and faulted bits. ``rel_valid`` and ``entry_freed`` are high in the cycle
after that. A picked entry has always had its own
response, so a late response can never land in a reused entry.

The released age is the entry's acceptance stamp, or ``now_age`` - 16,384
when the entry has waited more than 16,384 acceptances (DR-8). The wait is
read as ``now_age`` minus the stamp, modulo 2^16, which is exact only below
65,536 acceptances, so each entry also carries two marks. Bit 14 of
``now_age`` toggles once in every quarter of the count's range, since the
count steps by at most one a cycle. The first mark is cleared at allocation
and set by every toggle. The second is a copy of the first, loaded at every
toggle through one clock gate, and counts only while the first is set. Both
are set once two toggles have passed since allocation, and the entry is then
released with ``now_age`` - 16,384 whatever its distance. Two toggles take
more than 16,384 acceptances, and with fewer the wait is below three
quarters of the range, where the distance is exact. The released age is
therefore the clamp of the true wait, however often the count has wrapped.
The marks of the retiring entry are read through the registered one-hot
pick, so no new vector loads the chain walk's loop or the find-first.

5.4 Chain walk
--------------

The chain walk runs in the cycle after the pick. It is listed below with
the pick, cycle by cycle.

=====  ==========  ==========================================================
Cycle  Stage       Work
=====  ==========  ==========================================================
p      pick        eligible vector, find-first, next-pointer read issued
p+1    walk        successor taken from its lane, successor's head bit set
                   when the picked entry is linked, or the flow's busy bit
                   cleared when it is not, to-error passed on when the
                   picked entry is faulted or to-error
p+2    pick        successor eligible and can be picked
=====  ==========  ==========================================================

This two-cycle loop through the next-pointer read, the ready lookup and the
flow pick is fixed by the requirements and must not gain a stage.

5.5 Where the pipelines meet
----------------------------

The append and the walk meet when an append links to an old tail that is
picked before its link is seen. The append stage therefore compares the old
tail with the entry picked in the same cycle and with the entry picked in
the previous cycle (DR-2). On a match the new entry becomes a head at once,
and the walk of the picked entry neither marks the flow empty nor follows
the stale next pointer.

A match with a picked entry that is faulted or to-error also sets the new
entry's to-error bit (R2-1). The walk writes the flow's error bit no later
than its empty mark, in the same cycle, so an append that follows the empty
mark always sees the error. Without both rules an append that meets the
pick of a faulted tail would leave as a DMA read request behind an error
completion of its own QP.

A response and a pick of one entry cannot meet, because an entry is
eligible only after its response. An allocation always finds a free entry,
because the top spends an entry credit for each ``alloc_valid``.

5.6 Error state
---------------

The fault retirer is the error branch of the pick. A picked entry that is
faulted or to-error leaves as an error completion, with ``rel_faulted`` set
when its own translation failed, and puts its flow in error. The walk then
passes to-error along the chain, and every later append to the flow sets it
in the append stage, so every remaining request of the flow leaves as one error
completion in sequence order. Requests ahead of the faulted one release
normally.

``clear_valid`` clears a flow's error bit only when the flow is not busy,
that is when it holds no request inside the slice. Otherwise the clear is
ignored and pulses ``clear_ignored``. A clear that meets an append to the
same flow in the same cycle still applies, but the new entry is flushed,
and its error completion puts the flow back in error. The interface allows
either outcome for a request accepted while a clear is pending.

5.7 Credits
-----------

The slice starts with ``REL_CREDITS`` (6) release credits and
``ERR_CREDITS`` (2) error credits. A DMA read request spends a release
credit and an error completion spends an error credit. The top returns a
release credit when it grants a DMA read request of the slice and an error
credit when an error completion of the slice leaves ``err_data``. A release
credit stands for a slot in the slice's DMA path of the top (the spine
register and the five-slot queue), and an error credit for an entry of the
slice's error store and a slot of the error queue (R2-2). Each kind is
picked only with its own credit in hand and always finds its slot, so
waiting DMA read requests never take an error completion's credit, however
many wait, and waiting error completions never take a DMA read request's.

An error completion does not leave its slice while an earlier DMA read
request of its QP is still in the block, so it never waits in the store
for one and its error credit always returns while ``err_ready`` is high,
however many such completions wait, from one QP or from several. The
slice keeps a record of each DMA read request from its pick until the top
reports it sent on ``dma_*`` (``rel_sent``, registered in the arbiter and
at the slice's input). A record holds the request's flow, a latest bit
(no later record of the flow) and the flow's next entry. The records follow
the slice's DMA path in order, so each ``rel_sent`` retires the oldest.
There are at most ten: six between pick and grant (the release credits),
two in the DMA output buffer and two in the pulse's registers.

The next entry is held back from the head vector ("parked") while the
record lasts, unless it has a response without fault:

* At the walk after a DMA pick, the successor becomes a head only if it
  has a response without fault, in that cycle or before. Otherwise the
  record keeps it as its entry.
* A new head appended to a flow that is empty in the slice but has a
  latest record without an entry is parked and taken by that record, also
  when the append meets the pick of the flow's last entry.
* A response without fault to a parked entry makes it a head.
* When a latest record with an entry retires, that entry becomes a head.
* A DMA pick of a record's entry clears that record's latest bit and entry.

All these terms come from flip-flops and the existing decoders, none from
the walk's read of the next pointers. An entry parked before its response
becomes a head in the cycle of a response without fault, the cycle in
which it would have been marked responded, so a DMA read request is never
held back by the records, and the head latency and chain gap of section 7
stay as they were.

With ``err_ready`` low, a DMA read request that waits for an earlier error completion of its own QP
holds back the DMA read requests behind it in its slice's queue. That wait
arises only when software writes ``FLOW_CLEAR`` before it has received
every error completion of the QP, against the clear sequence of the
Rodingite-ROB integration notes, section 10 (R13-2).

Each credit flag is held in four equal registers, one for each quarter of
the entries, because a single register driving all 256 eligible bits sits
on the pick's longest path.

5.8 Protocol models
-------------------

The ordering and fault rules of the slice and its release path are checked
by two Murphi models at the smallest size at which the rules meet: one
slice, two flows, three entries, one release credit and two error credits.
At that size a DMA read request of one flow can wait while an error
completion of the other flow and one of its own flow are picked. One model
takes each message of the block as a rule and holds the top's DMA queue,
error store and order flags as described in section 6.4. The other steps
the slice's pipelines cycle by cycle with all its tables, and reduces the
top to a grant into a one-slot DMA output buffer, a transfer and the two
registers of ``rel_sent``. Both hold the slice's records of section 5.7,
one for each release credit, each slot of the DMA output buffer and each
register of ``rel_sent``, which is four at this size.

Both models check that an entry belongs to one request and is freed only
after its own response, that a release carries its own address, per-flow
order over both outputs, the fault rule, and that every flow drains. They
check that an error completion is picked only when no DMA read request of
its QP is between its pick and ``dma_data``, that a flow has one latest
record, that a record's entry belongs to the record's flow, that a parked
entry holds no translation, and that each ``rel_sent`` retires its own
request's record. With the error output stalled from reset every flow
without a fault must still drain, and with the DMA output stalled from
reset every error completion whose flow has no earlier DMA read request
waiting must still leave, with three requests of a flow as well as two
(R13-1).

Each rule of sections 5.1 to 5.7 and of the release buffer in section 6.4
is needed, and a model without it fails, except the store's holds on DMA
read requests, which never act. The models showed that the flow's error
bit must be written in the cycle of the walk that marks the flow empty,
since a later write lets an append in the next cycle see neither, and that
both race compares of section 5.5 are needed. Without the parking at the
walk or at an append, an error completion leaves the slice behind a DMA
read request of its QP. Without the restore at a response, a translated
entry stays parked until the DMA read request before it is sent. Without
the restore at ``rel_sent``, a parked entry whose response is faulted
never leaves. Without the clear at a push, a flow keeps two latest
records. The models also fixed three rules of the records. A record keeps
the successor as its entry even when the walk makes it a head, so that the
successor's own DMA pick clears that record. An append that would park in
a record retired in the same cycle makes its entry a head. A restore in
the cycle in which its entry is freed is dropped.

A DMA read request follows an error completion of its own QP in the top
only after a clear that was written before that completion left, and then
the order flags and the error queue check of section 6.4 keep it behind.
In that case, with ``err_ready`` low, the DMA read requests of other QPs
of the slice wait behind it (R13-2), which is the one case in which a
stopped output holds releases of other QPs. The models leave out the top's
age order, the ring, resets and more than one slice. They take a response
in the walk's cycle as seen by the walk, and no response before the tag.
They allow two requests of a flow in the block, and three with the DMA
output stalled, since the other modes do not finish within five minutes
at that size.

6. Top
======

6.1 Units
---------

The top's units follow the data from west to east along the north spine, as
listed below.

=========================  ========================  ==========================
Unit                       Module                    Place on spine
=========================  ========================  ==========================
ring node, synchronizers   ``rob_ring_node``,        west end
                           ``rob_reset_sync``
ring crossing, counters    ``rob_core_link``,        west end
                           ``rob_event_counters``
work request skid          ``rob_skid_buffer``       west end
sequencer                  ``rob_sequencer``         west end, with both
                                                     sequence macros
dispatch                   ``rob_dispatch``          west end
allocation broadcast       ``rob_alloc_broadcast``   one register set beside
                                                     each slice
translation request build  ``rob_xlt_request``       north-east
response distribution      ``rob_rsp_distribute``    north-east, then one
                                                     register set beside each
                                                     slice
release buffers            ``rob_release_buffer``    east end
release arbiter            ``rob_release_arbiter``   east end, with the error
                                                     path and output buffers
=========================  ========================  ==========================

6.2 Acceptance and translation requests
---------------------------------------

The sequencer reads the QP's row, increments its lane and writes it back.
When a request follows one of the same QP in the next cycle, its number
comes from the sequencer's output register instead of the macro. After a
core reset the initialization sweep of section 4.3 runs first.

Dispatch holds ``ENTRIES`` entry credits per slice and a credit for the
translation request queue (DR-5). The queue credit counts every request
from acceptance until it leaves the 13-slot queue for the output buffer, so
the tags in flight always find a slot. A work request is accepted only when
both credits allow. Dispatch accepts the request at the head of the input
skid buffer one cycle after its transfer at the port at the earliest. The
sequencer takes two cycles and the allocation broadcast one, so the
request is at its slice's pins three cycles after acceptance. Because requests are accepted in order, a full slice
stops acceptance at the first request for it. The acceptance count, a
16-bit counter, is each request's age, and ``now_age`` is sent to the slices
and the arbiter.

Tags return at the same fixed latency from every slice, hence in acceptance
order and at most one a cycle. The translation request build joins each tag
with the address fields (va and key) of the same request, which travel to
the north-east through a spine register and wait in the queue.

6.3 Responses
-------------

A response is captured in an input skid at the north-east and broadcast
along the spine. One register set beside each slice loads it when the tag's
slice field selects that slice, so every slice sees a response at the same
latency.

6.4 Release arbiter and outputs
-------------------------------

Each slice's DMA read requests enter a spine register and a five-slot
queue at the east end, one slot for each release credit. An empty queue
offers the spine register to the arbiter directly. Each slice's error
completions enter an error store of two entries, one for each error
credit, and every entry is offered to the arbiter on its own. The
candidates are therefore the four DMA heads and the eight store entries,
and the arbiter grants one of them in every cycle. A DMA read request needs
room in the DMA output buffer. A granted error completion goes to an
eight-slot error queue, in which every slice reserves two slots through its
error credits, and needs no room check.

The arbiter grants the oldest eligible candidate. Age is compared modulo 16
bits as the distance from ``now_age``, and each distance is clamped to a
quarter of the range (16,384) in the slice and again in the arbiter (DR-8).
The slice's clamp holds for a wait of any length (section 5.3). A
release leaves the slice within the clamp, but it can then wait in the top for any number of acceptances,
since one output keeps flowing while the other is stopped. Every release in the release buffer therefore keeps
two marks, cleared when it enters the buffer and carried with it from the
spine register into the queue. The first mark is set when
``now_age[15:14]`` changes, and the second when it changes again with the
first set. A release whose second mark is set compares as clamped. Two
changes take more than 16,384 acceptances, and with fewer the distance
stays below 65,536, so the modular compare is exact. Candidates 16,384 or
more acceptances old compare as equal, and a tie goes to the lower slice
(within a slice, to the DMA head and then the lower store entry). Age
orders only the grant, never the order within a QP.

To keep the age compare out of the grant path, the clamped age of each of
the twelve candidates is registered, and the 66 pairwise order bits are
registered from those, so the grant is a few gates of registered bits. The
order is therefore two cycles old. A candidate that changed in the last two
cycles ranks behind every settled candidate, and such candidates rank among
themselves by number (slice first).

A release waits while an earlier release of its own QP waits on the other
path. An error completion enters the store only after every earlier DMA
read request of its QP has left on ``dma_*`` (section 5.7), so in the top
it waits only for an earlier error completion of its QP and for the error
output. A DMA read request waits only for the earlier ones of its slice's
queue, for an earlier error completion of its QP and for the DMA output.
The store's holds on DMA read requests below stay in the top as a second
guard of the order; the slice's records leave them nothing to hold. The release buffer tracks the order
within its slice with flags. Each DMA slot holds one flag per store entry,
set when the DMA read request arrives while that entry is occupied, and
each store entry holds one flag per other store entry. A flag is cleared
when its store entry is written, so the order holds however long a release
waits. The holds are as follows.

* A DMA head waits while an earlier error completion of its QP is in its
  slice's error store, or while the error queue or the error output buffer
  holds its QP.
* A store entry waits while an earlier DMA read request of its QP is in its
  slice's spine register or DMA queue, or while the DMA output buffer holds
  its QP, and while the other store entry holds an earlier error
  completion of its QP.

A release in the output buffers or the error queue is always earlier than
one of its QP that still waits in a release buffer, so those compare the QP
alone. A store entry's hold is registered to keep the compares out of the
grant. An earlier release never arrives later, so the hold can only end,
and it ends one cycle after its cause. A new store entry is held in its
first cycle. These keep the per-QP order across both outputs, counted by
the cycle of transfer.

The DMA and error outputs each end in a two-entry output buffer (DR-11).
``dma_ready`` and ``err_ready`` drive only the pop of their buffer, and the
arbiter grants on the buffer's registered room.

6.5 Register ring crossing
--------------------------

The ring node runs a four-phase handshake with the core continuously. The
ring side raises its request when it sees the acknowledge low and drops it
when it sees the acknowledge high. It loads its command (a pending clear, if
any) only in the cycle in which it raises the request, after the core has
seen the request low and dropped its acknowledge, so the command is stable
whenever the core's synchronized request is high, at every clock ratio. The core side synchronizes the request and on its rise
applies the clear to the owning slice. Six cycles later the clear's outcome
has reached the counters (the slice's clear register and ignore flag, then
the counters' pulse, low and delayed low registers). The core then copies
the three counters into a register that stays stable while the acknowledge
is high, and raises the acknowledge in the same cycle. When the ring side
sees the acknowledge, it takes the counter copy, ends a pending clear and
drops the request, so the copy taken at the end of a clear holds that
clear's outcome. ``STATUS`` bit 0 is the end of the sequence sweep through
a two-stage synchronizer of ``ring_clk``.

The bounds below count each crossing from the launching edge to the edge
that acts on it. A crossing takes its wire (at most one core period,
section 3.1) and at most four cycles of the receiving clock: up to one to
its first edge, one more when the first synchronizer stage resolves late,
and two through the synchronizer.

=================================  =========================================
Interval                           Longest
=================================  =========================================
request rise to acknowledge rise   1 wire + 10 ``clk``
acknowledge to request change      1 wire + 4 ``ring_clk``
request fall to acknowledge fall   1 wire + 4 ``clk``
one handshake                      4 wires + 14 ``clk`` + 8 ``ring_clk``
clear taken to its end             6 wires + 24 ``clk`` + 12 ``ring_clk``
age of the counter copy at a read  5 wires + 14 ``clk`` + 13 ``ring_clk``
=================================  =========================================

A clear taken in the cycle in which the request rises waits for that
handshake and then rides the next one, which gives the longest pending
time. With a wire counted as one ``clk`` cycle, a clear ends within 12
``ring_clk`` and 30 ``clk`` cycles (95 ns at 200 and 850 MHz), and a copy is
at most 13 ``ring_clk`` and 19 ``clk`` cycles old (88 ns, 18 ``ring_clk``
cycles). At the slowest ``clk`` that the integration notes allow, equal to
``ring_clk``, a copy is at most 32 ``ring_clk`` cycles old, within the
interface's 64.

A ring reset does not touch the handshake, the synchronizers or the counter
copies. It drops a pending clear that is not yet in a raised request, and
while it lasts the command carries no clear. A clear in a raised request is
applied and stays pending until its handshake ends, because the core may be
sampling it.

A core reset holds the acknowledge high. The ring side takes it as the end
of its request, and a clear in that request is dropped, which has no effect
because the core reset clears every error state. After the reset the
acknowledge stays high for 6 cycles and then until the core sees the
request low, so a request raised before the reset ended is never applied.
A clear still pending is applied after the reset, during the sequence sweep,
and meets flows that hold no request and no error. The counter copies are
zero while ``STATUS`` bit 0 is low.

7. Latency and throughput
=========================

The stages from a response to the DMA output are planned as below. The plan
reaches ``dma_valid`` in 8 cycles against the limit of 10 (DR-13), which
leaves two cycles for pipeline registers that placement may call for.

=====  ====================================================================
Cycle  Stage
=====  ====================================================================
0      response handshake, captured at the north-east
1      spine register beside the slice
2      slice input register
3      descriptor write and responded bit
4      pick
5      descriptor read into the slice's release register
6      spine register of the release buffer
7      arbiter grant into the DMA output buffer
8      ``dma_valid`` high
=====  ====================================================================

The block accepts one request and releases one descriptor a cycle, also
when all traffic falls in one slice, as long as two or more flows hold
ready work. The testbench's workload prints the figures below, whose limits
are those of the Rodingite-ROB interface datasheet, section 4.5.

=========================  =================================================
FIGURE line                Meaning
=========================  =================================================
``accept_per_cycle``       accepted work requests per cycle over a steady
                           window of at least 4,000 cycles
``release_per_cycle``      DMA read requests per cycle over the same window
``head_latency_cycles``    longest time from a head's response to its DMA
                           read request without contention
``chain_gap_cycles``       longest gap between releases of one flow, alone
                           in the block, with its next entry translated
=========================  =================================================

8. Floorplan
============

8.1 Slice
---------

The slice outline is 1.6 wide to 1 high at 56% utilization, counting the
register files and every flip-flop at the area of its scan version. The
floorplan script derives it from the synthesized netlist as below. The
figures are those of the frozen RTL, built in R08 and unchanged since.

==================  ==========================================  ============
Item                Derivation                                  Value
==================  ==========================================  ============
register files      6 x 8.36 x 33.6 + 8.36 x 28.0               1,919.5 um2
cells with scan     15,151 cells, 2,773 flip-flops as scan      2,151.1 um2
                    flip-flops
outline area        (2,151.1 + 1,919.5) / 0.56                  7,269 um2
width               sqrt(7,269 x 1.6) = 107.8, on a 0.432 um    108.000 um
                    step (8 sites, 9 M5 tracks)
height              7,269 / 108.0 = 67.3, on two 0.27 um rows   67.500 um
aspect ratio        108.0 / 67.5                                1.60
utilization         4,070.6 / 7,290                             55.8%
core height         67.5 less two empty rows under the pins     66.42 um
macro row width     7 x 8.36 + 3 x 7.992                        82.50 um
row margins         (108.0 - 82.50) / 2, on the 0.432 um step   12.96 um
                                                                west, 12.54
                                                                um east
cell band           66.42 - 33.6, over the full width           32.82 um
==================  ==========================================  ============

The release path's records and parked heads (section 5.7) and the two age
marks per entry (section 5.3) came after the freeze. They add 703
flip-flops and 431.1 um2 of cells to the synthesized slice (15,770 to
18,497 cells), so the slice now starts at 63.3% after scan on this outline
(A1 63.4%, B0 63.6%), against the 56% from which it was derived. The
outline stays, since it is the slice's die-area goal, and the floorplan
check's utilization target is open (``signoff/pending``).

The plan sized the outline for 20,000 cells at 114 x 71 um. The first
synthesis gave 15,144 cells, so the outline follows the netlist. After
placement, buffering and hold repair the slice holds 2,377.2 um2 of cells,
60.6% of the core with the register files (sign-off, R08).

The seven register files stand upright in one row on the south edge, flush
with it. Their pins sit on M4 along one vertical edge at a pitch of
0.144 um, on the west edge of an unmirrored macro. Mirrored and unmirrored
macros alternate, so that pairs face one shared pin channel and backs
abut. The row is listed below from west to east.

=====  ===================  =========  ======  =========  ===============
Slot   Macro                x (um)     Orient  Pin edge   Faces
=====  ===================  =========  ======  =========  ===============
1      descriptor 0, high   12.960     MY      east       channel A
2      descriptor 0, low    29.312     R0      west       channel A
3      tail table           37.672     MY      east       channel B
4      next pointers        54.024     R0      west       channel B
5      entry table          62.384     MY      east       channel C
6      descriptor 1, high   78.736     R0      west       channel C
7      descriptor 1, low    87.096     MY      east       open core
=====  ===================  =========  ======  =========  ===============

Each channel is 7.992 um wide (A from 21.32 to 29.31 um, B from 46.03 to
54.02 um, C from 70.74 to 78.74 um). The middle of each channel, 1.25 um in
from either macro, is held at 50% placement density, so that the macro
inputs' hold buffers and the registers next to the pins find room. The
next-pointer and entry-table macros sit in the middle of the row, next to
the entry vectors that the chain walk reads. The last descriptor macro has
its pins toward the open core east of the row. Wires leave the macros on
M5 over their M1 to M4 blockage, and a strip of M5 0.6 um wide over each
pin edge is kept clear until routing ends, so that the pins' vias find
room. Taps stand every 25 um, with end caps.

All 370 slice pins are on the north edge, on M5 at 0.240 um (five M5
tracks), centred on the edge. They span 369 x 0.240 = 88.6 um, from
9.756 um to 98.316 um. From west to east they run as follows: allocation,
tag, ``entry_freed``, ``now_age``, response, then ``clk``, ``rst_n`` and
the scan ports in the middle, then the release bus, the credits,
``rel_sent``, the clear and the three event pulses. The two rows under the pins (1.08 um) hold no
cells (section 8.4).

8.2 Top
-------

The four slices stand in a row along the south edge, and the spine runs
along the north edge above them. The outline is derived from the slice's
size and from the spine's height, which section 8.3 derives. Slices stand
on a 1.728 um step, which every routing grid up to M7 and the site width
divide, so the top's tracks run on into each slice.

==================  ==========================================  ============
Item                Derivation                                  Value
==================  ==========================================  ============
west margin         3 x 1.728                                   5.184 um
slice pitch         108.0 + 5.0 of channel, up to the step      114.048 um
                    (66 x 1.728)
slice channel       114.048 - 108.0                             6.048 um
slice x positions   5.184 + n x 114.048                         5.184,
                                                                119.232,
                                                                233.280,
                                                                347.328 um
end of slice row    347.328 + 108.0                             455.328 um
die width           455.328 + 10.0, on the 0.432 um step, at    465.264 um
                    most 10 um of east channel
east channel        465.264 - 455.328 (section 8.3.4)           9.936 um
spine height        section 8.3                                 36.18 um
die height          67.5 + 36.18, a multiple of 2.16 um         103.680 um
die area            465.264 x 103.68                            48,239 um2
==================  ==========================================  ============

The 2.16 um height step keeps both the rows and the M4 pins of the macros
flush with the north edge on grid. The 0.432 um width step is 8 sites and
9 M5 tracks. Release 1.0 had a spine of 51.3 um and a die of 465.264 x
118.8 um (55,273 um2), sized from a count of the signals that cross the
spine before any layout existed.

The two sequence-number macros stand upright at the west end of the spine,
flush with the north edge (y from 70.08 to 103.68 um). The first is
mirrored at x 20.736 um and the second unmirrored at x 37.088 um, so both
face one 7.992 um pin channel. Each has a 1.0 um keep-out for cells, taps
and the supply grid.

The top's pins are placed by edge as summarized below, from the built
layout (R14). Positions run south to north on the west and east edges and
west to east on the north edge.

=======  =====  =====  ========  ===================  =========================
Edge     Pins   Layer  Pitch     Span (um)            Interfaces
=======  =====  =====  ========  ===================  =========================
west     232    M4     0.144 um  67.932 to 101.196    work requests, clocks and
                                                      resets, register ring
west     139    M4     0.384 um  12.012 to 65.004     scan, beside slice 0
north    228    M5     0.240 um  408.252 to 462.732   translation requests and
                                                      responses
east     196    M4     0.192 um  17.964 to 55.404     error completions, DMA
                                                      read requests
south    0
=======  =====  =====  ========  ===================  =========================

The interface pins of the west edge end about 2.5 um below the north-west
corner, and the translation pins 2.5 um from the north-east corner. The
east edge keeps its top 48.3 um free for the ECO revision's 228
translation pins (57.612 to 101.196 um, section 11).

8.3 Spine height
----------------

The spine's height is set by the wires that run along it, by the sequence
macros that stand in it and by the pins at its ends. Its cells fill less
than a third of it. Each item below was first worked out from the routed
layout of release 1.0 (R11, rebuilt byte-identical in R13), and the lowest
height on the 2.16 um die step that meets every item was taken. The
results of the built layout follow in section 8.3.6.

8.3.1 Crossings along the spine
...............................

The wires that cross the spine were counted with the spine-cut script.
At a cut, each horizontal segment of a signal or clock net that crosses
it above the slices is counted, once per net and layer. The plan counted
at the middle of each slice channel. A scan of the whole width at 1 um
steps shows that the busiest cuts lie over the east end of slice 2 and in
the channel after it, where slice 2's release bus meets the spine
registers of the release buffer. The cuts of R10, which the plan was
checked against, and the channel cuts and busiest cut of release 1.0 are
listed below.

==============================  ====  =====  =====  =====
Cut (x in um), layout           Nets  M2     M4     M6
==============================  ====  =====  =====  =====
slices 0 and 1 (116.2), R10     551   214    210    127
slices 1 and 2 (230.3), R10     772   258    325    210
slices 2 and 3 (344.3), R10     789   211    361    228
slices 0 and 1 (116.2), R11     551   214    210    127
slices 1 and 2 (230.3), R11     765   253    316    208
slices 2 and 3 (344.3), R11     759   195    355    221
busiest, over slice 2 (334.5),  943   248    445    281
R11
==============================  ====  =====  =====  =====

The router uses M2, M4 and M6 for these crossings, and in both layouts
it put about a quarter of them on M2. The plan's share of 46% is
therefore applied to the three horizontal layers together. Counted on M4
and M6 alone, as the plan did, the busiest cut of release 1.0 would need a
spine of 44.82 um, a die of 52,258 um2. The tracks per height are 20.8 per
um on M4 (0.048 um pitch), 15.6 per um on M6 (0.064 um pitch) and 22.2 per
um on M2 (seven 0.036 um tracks in each 0.27 um row, one of them under the
rail). The use that the busiest cut's crossings give at each height on
the 2.16 um step is listed below (726 on M4 and M6, 974 on the three
layers).

===========  =======  ================  ================  ==========
Spine (um)   Die      M4 and M6         M2, M4 and M6     Die area
             (um)     tracks, use       tracks, use       (um2)
===========  =======  ================  ================  ==========
51.30        118.80   1,869, 38.8%      3,009, 32.4%      55,273
40.50        108.00   1,475, 49.2%      2,375, 41.0%      50,249
38.34        105.84   1,397, 52.0%      2,249, 43.3%      49,244
36.18        103.68   1,318, 55.1%      2,122, 45.9%      48,239
34.02        101.52   1,239, 58.6%      1,995, 48.8%      47,234
===========  =======  ================  ================  ==========

At 36.18 um the busiest cut takes 45.9% of the three layers. The M6
straps take about 14% of the M6 tracks, which the table does not
subtract. Because the margin is small, the height was judged at global
route and after detailed routing (section 8.3.6), not by this count
alone.

8.3.2 Sequence macros
.....................

The two sequence macros are 33.6 um tall and block M1 to M4 over their
whole area. They cannot stand lower than the spine, since the slices'
abstracts block M1 to M6, and laid on their side their M4 pins would run
across the tracks. The spine must therefore be at least 33.6 um plus the
1.0 um keep-out above slice 0, or 34.6 um, which the 2.16 um step takes to
36.18 um. The macros then stand 2.58 um above slice 0. The keep-outs of
the macros and of the slice leave no complete row in that strip, so it
holds only wires.

Over the macros only M6 runs east and west. At 36.18 um, 565 M6 tracks
pass over them, of which the straps take about 80, and the 2.58 um strip
below them adds 53 M4 and 57 M2 tracks. In release 1.0, 343 nets crossed
the first macro and 364 the second. The 364 crossings take about 61% of
the 595 free tracks there, and 81% of the global router's capacity with
its 25% adjustment. The macros are therefore the tightest place of the
outline, and global route was read there first (section 8.3.6). The
slice pins under the macros (103 of slice 0's allocation and tag pins)
reach the spine on M5, which the macros leave open.

8.3.3 Cells of the spine
........................

The top's own cells in the spine had 4,566.6 um2 in release 1.0, and the
two macros 561.8 um2. At 36.18 um the spine is 465.264 x 36.18 = 16,833
um2, so they fill 30.5% of it. Their spread along the spine in release
1.0 is listed below, with the density that the same cells would give at
the new height.

==================  ===========  ===============  ================
x (um)              Cells (um2)  Density at 51.3  Density at 36.18
==================  ===========  ===============  ================
0 to 100            659.9        12.9%            18.2%
100 to 200          358.4        7.0%             9.9%
200 to 300          1,500.7      29.3%            41.5%
300 to 360          1,420.8      46.2%            65.5%
360 to 400          214.8        10.5%            14.8%
400 to 465.3        412.0        12.3%            17.4%
all                 4,566.6      19.1%            27.1%
==================  ===========  ===============  ================

The densest stretch, where the release buses of slices 2 and 3 meet the
spine registers of the release buffer, would exceed the placement density
of 60% by a little, and the placer spreads it into the 40 um on either
side (280 to 380 um holds 52.5% at the new height). The east end, where
the release arbiter, the DMA output buffer and the translation buffers
meet, stays below 20%.

At the west end the strip under the macros held 150.3 um2 of cells in
release 1.0, and the area west of them 305.3 um2. The strip has no rows
at the new height, so these cells must find room west of the macros or
in their pin channel. The macros move 6.912 um east (four 1.728 um steps)
to make that room. West of the first macro's keep-out and in the pin
channel the rows then hold 894 um2, which the 499.1 um2 of the west end's
cells fill to 55.8%.

8.3.4 Pins
..........

The west edge holds 232 interface pins and 139 scan pins. At the pitch of
release 1.0 (0.192 um) the interface pins span 44.4 um, more than the spine
beside them, and would run down beside slice 0, where only the 5.184 um
west margin leads up to the spine. At 0.144 um (three M4 tracks) they span
33.3 um and stay beside the spine. The scan pins keep their 0.384 um pitch
beside slice 0. The order of every edge is unchanged.

The east edge holds, from the north-east corner down, the ECO revision's
228 translation pins at 0.192 um (43.6 um), a 2.0 um gap and the 196 DMA
and error pins at 0.192 um (37.4 um). The ECO script places them as in
release 1.0, so at 103.68 um the DMA and error pins and 52 translation
pins of the ECO revision (``xlt_req_valid``, ``xlt_req_ready`` and
``xlt_req_data[49:0]``) stand beside slice 3. Their wires lead up the east
channel, which must carry 248 signals. The channel of 9.936 um has about
600 vertical tracks on M3, M5 and M7 after the straps, 41% used. At 46% it
needs 8.9 um, which the 0.432 um step would reach only at 9.072 um, for
90 um2 or 0.2% of the die. The channel is kept at 9.936 um, because it
also holds the buffers and hold buffers of the east ports.

8.3.5 Timing and power
......................

The lower spine brings every spine register up to 15.1 um closer to the
slices' north pins, so the paths between slices and spine get shorter.
The release keys and the buses along the spine keep their lengths. In the
base revision the north-edge translation pins come 15.1 um closer to the
slices. In the ECO revision the lowest translation pins, among them
``xlt_req_ready``, stand beside slice 3 and reach the spine through the
east channel (design review R4-4). The east ports' pins move down by
15.1 um, which lengthens their wires and adds to their hold margin.

The top's supply grid keeps its plan (section 8.4), with the M6 straps
counted from the north edge, so that they stand as in release 1.0
relative to it. The M7 straps get 15.1 um shorter. The worst static drop
of release 1.0, 1.51% of VDD at the west sequence macro, was expected to
stay below the top's 2% share.

8.3.6 Built layout
..................

The outline was built and routed in R14 and signed off in R15. The busiest
cut of the built layout lies at 356.5 um, where the release buses of
slices 2 and 3 meet, and the cuts named above are listed below with it.

==========================  ====  =====  =====  =====  ====================
Cut (x in um)               Nets  M2     M4     M6     M2, M4 and M6 use
==========================  ====  =====  =====  =====  ====================
first macro (25.0)          325   35     29     261    15.3%
macro channel (29.0)        342   35     37     270    16.1%
second macro (42.0)         394   40     36     318    18.6%
slices 0 and 1 (116.2)      540   219    191    130    25.4%
slices 1 and 2 (230.3)      731   226    324    191    34.9%
slices 2 and 3 (344.3)      831   171    381    288    39.6%
busiest (356.5)             948   270    381    334    46.4%
==========================  ====  =====  =====  =====  ====================

Over the macros the router put almost every crossing on M6 (318 of 565
tracks at the second macro). The global route at placement had no
overflow. Its tightest area, at 119% of what detailed routing can fill,
lies over the second macro, and 3.6% of the die was above 100% (2.3% in
release 1.0). The global route before detailed routing left no edge short
of tracks, and detailed routing ended with no violation. The first routed
attempt left five M5 spacing violations at north-edge translation pins,
where the top M6 strap pair stood at the north edge. The M6 straps are
now counted from the north edge, which cleared them (R14).

The top's own cells in the spine fill 27.2% of it (4,573.7 um2). The
densest 20 um of it (340 to 360 um) holds 58.9%, and the west end (0 to
20 um) 54.5%. The sign-off figures of the layout are given in section 9.5
and in the README.

8.4 Layers and power
--------------------

Slices route signals and clocks on M2 to M6 and have their supply pins on
M6. The top routes on M2 to M7. The slices' abstracts block M1 to M6 over
their area, so the top crosses them on M7 alone. Both levels take a global
routing adjustment of 25% on every layer.

The power grid of each level is listed below. The metal share is the part
of the layer that the VDD and VSS wires of one pitch cover.

=====  ===============  =====  =========  =====  ======  ======  ==========
Layer  Use              Level  Width      Gap    Pitch   Offset  Share
=====  ===============  =====  =========  =====  ======  ======  ==========
M1     rails            both   0.018 um          0.54    0       row rails
M2     rails            both   0.018 um          0.54    0       row rails
M5     straps           slice  0.120 um   0.072  2.7     0.3     8.9%
M5     straps           top    0.120 um   0.072  5.4     0.3     4.4%
M6     straps, slice    both   0.288 um   0.096  5.4     0.513   10.7%
       supply pins
M7     straps, top      top    0.544 um   0.128  10.8    1.0     10.1%
       supply pins
=====  ===============  =====  =========  =====  ======  ======  ==========

Vias join M1 to M2, M2 to M5 and M5 to M6. At the top the M6 to M7 vias,
also onto the slices' M6 pins, use a cut pitch of 0.078 um, because the
default vias stand closer than the V6 spacing rule. The register files'
supply pins are M4 bars across their width, joined by the M5 straps over
them. Their bars end 24 nm short of their signal pins, so an M4 via pad at
a bar's end would break the 40 nm M4 spacing. Every supply via down to M4
within 0.2 um of a pin edge is therefore removed, 88 in the slice (R15).
The slice's core stops two rows below its north edge, because the M5
straps end short of the north pins there and a rail at the edge would be
fed only from its ends (R05). The grade g1000 (R19) builds the same grid at
both levels and removes the same 88 vias in the slice.

The static IR drop limit of 3% per rail is shared between the levels,
because a slice's drop adds to the top's drop at the slice's supply pins.
The sign-off analysis counts the drop against the nominal 0.70 V with the
power of the testbench workload at TT. The shares and the drops of
release 1.1 are listed below.

===================  ========================  ==========================  ============================
Item                 Derivation                Release 1.1 (R15)           g1000 (R19)
===================  ========================  ==========================  ============================
block limit          3% of 0.70 V              21.0 mV                     21.0 mV
slice share          1% of 0.70 V, 7.0 mV      VDD 0.93% (6.49 mV),        share 1.2% (8.4 mV),
                                               VSS 0.88% (6.13 mV)         VDD 1.15% (8.06 mV),
                                                                           VSS 1.10% (7.72 mV)
top share            2% of 0.70 V, 14.0 mV     VDD 1.34% (9.40 mV),        share 1.8% (12.6 mV),
                                               VSS 1.36% (9.51 mV)         VDD 1.57% (11.02 mV),
                                                                           VSS 1.59% (11.14 mV)
top share, ECO       2% of 0.70 V, 14.0 mV     VDD 1.53% (10.73 mV),       not built
                                               VSS 1.36% (9.51 mV)
worst sum            top and slice, per rail   VDD 2.27%, VSS 2.23%,       VDD 2.72%, VSS 2.69%,
                                               within 3%                   within 3%
worst sum, ECO       top and slice, per rail   VDD 2.46%, VSS 2.23%,       not built
                                               within 3%
===================  ========================  ==========================  ============================

The sum is a bound, since the two worst points differ. The top's worst
points, on both rails, are at the supply pins of slice 2 (287.3, 33.2 and
32.6 um). In the ECO revision the top's worst VDD point is a buffer at the
north edge (423.1, 103.4), and its VSS point does not move. The slice's
worst point is on the west side of descriptor bank 0 (22.9, 33.75), next
to the pin edge whose M4 vias were removed, and it leaves 0.07% of the
slice's share. In the grade g1000 (R19) the worst points lie at the same
places, and the slice's leaves 0.05% of its 1.2% share. The grade counts
1.65 mW for each 128x64 and 0.95 mW for the 64x64 register file.
The power that drives these drops is given in the Rodingite-ROB
integration notes, section 6. It rests on the register files' typical-only
power, so the drops are estimates.

9. Timing plan
==============

9.1 Period budget
-----------------

The period budget at SS, 0.63 V, 100 C is derived below. The register files
have only a typical timing view, which the constraints derate by 10% and
apply at every corner, so every figure on a macro path is an estimate.

=========================================  ================================
Item                                       Value
=========================================  ================================
period                                     1,176 ps
less setup uncertainty                     1,176 - 35 = 1,141 ps
path delay before the 5% late derate       1,141 / 1.05 = 1,087 ps
macro read access, derated                 218 ps x 1.1 = 240 ps (estimate)
macro setup, derated                       50 ps x 1.1 = 55 ps (estimate)
macro hold at FF with uncertainty          55 + 8 = 63 ps (estimate)
register-file clock lead, planned          50 ps (DR-12)
=========================================  ================================

The plan put the first half of the chain walk (eligible vector, find-first,
next-pointer read address) at about 750 ps with the macros' early clock,
against about 975 ps that a macro input leaves after its setup and the
early capture. That margin is why the walk was kept in one cycle and the
register files were given an early branch rather than a later one.

9.2 Register-file paths
-----------------------

The built leads of section 3.3 set the time on every macro path. A read
path gains the lead, and a path into a macro input loses it at setup and
gains it at hold. The slice's worst setup paths at SS in the flow's final
report (R08) are the find-first into the picked-select register at
+69.5 ps and the read address of descriptor bank 1 at +72.5 ps
(estimate). At FF the slice's lead of 45.3 ps meets
most of the 63 ps of macro hold, and hold repair pads the rest in the
channels of section 8.1.

9.3 Port budgets
----------------

Every port path is one flip-flop and its port buffer, and every signal port
meets a buffer placed 1 um inside its edge. At the top the buffers are
placed again after each setup repair, since the repair can take out a
buffer that stood alone on a port's net. Each budget is a share of the
period outside the block, counted from the mean clock arrival of the
block's own registers at each corner. The time left inside the block in
``func`` is derived below.

=========================  =====  ==========  ================  ==================  ===========
Interface                  Share  Budget      Left inside       g1000 (R19),        Clock
                                                                budget and left
=========================  =====  ==========  ================  ==================  ===========
work requests              45%    530 ps      1,176 - 530 =     450 ps, 550 ps      ``clk``
                                              646 ps
translation                40%    471 ps      705 ps            400 ps, 600 ps      ``clk``
DMA read requests          40%    471 ps      705 ps            400 ps, 600 ps      ``clk``
error completions          45%    530 ps      646 ps            450 ps, 550 ps      ``clk``
register ring              50%    2,500 ps    2,500 ps          2,500 ps, 2,500 ps  ``ring_clk``
slice spine ports          50%    588 ps      588 ps            500 ps, 500 ps      ``clk``
=========================  =====  ==========  ================  ==================  ===========

Budgets are rounded up to whole picoseconds. The slice's ports meet a
spine register of the top just north of the slice, so each side holds one
clock-to-output or setup and one wire across the edge, and the period is
split evenly. The sign-off command limits the spread of the port
registers' clock arrival to 5% of the period (58.8 ps). In release 1.1
the top measures 6.0 ps at SS and 13.6 ps at FF, and the slice 5.3 ps at
SS and 4.3 ps at FF (R15). In the grade g1000 the limit is 50.0 ps, and
the top measures 11.5 ps at SS and 8.3 ps at FF, and the slice 4.9 ps at
SS and 7.6 ps at FF (R19).

The worst port paths of the top at SS are inputs into clock-gate enables.
A clock gate is clocked earlier than its registers by the depth of its own
subtree (about 200 ps at SS), so an input that drives a gate's enable has
that much less time than one that drives a flip-flop. In release 1.1 the
worst is ``wr_valid`` into the work request skid's main gate, at +153.5 ps
(sign-off, R15). The worst output is ``err_data[1]`` at +199.9 ps (R15).
In the grade g1000 the worst is ``err_ready`` into the enable of the error
output buffer's head gate, at +108.7 ps, and the worst output is
``err_data[3]`` at +157.8 ps (sign-off, R19).

9.4 Hold repair
---------------

Hold is repaired three times at each level, with the margins listed below.
On routed wires the top pads only the ends that miss the margin, because
padding every end that met it narrowly took 3,500 buffers.

=================================  ===========  ===========  ====================  ====================
Step                               Setup        Hold         Hold cells added,     g1000 (R19)
                                   margin       margin       release 1.1 (R15)
=================================  ===========  ===========  ====================  ====================
after the clock tree               10 ps        10 ps        257 slice,            220 slice,
                                                             945 top               1,162 top
on global routes                   5 ps         10 ps
after detailed routing             none         5 ps
=================================  ===========  ===========  ====================  ====================

At the top, the step after detailed routing first gives every load that
is over the slew limit on extracted wires a buffer halfway along its wire,
and repairs setup with a margin of 5 ps, ahead of hold, since setup repair
on the global routes can leave a load at the far end of a long wire from
a strong buffer.

The top's final layout in release 1.1 holds 1,077 hold buffers (83.5 um2,
R15). Of these, 738 pad input ports (713 of ``clk`` and 25 of
``ring_clk``). An input's hold check counts from the mean register arrival
with the early derate while the register's clock takes the late one, so
the derates alone make about 30 ps at FF, and the register's hold time and
8 ps of uncertainty come on top. Of the rest, 164 pad paths between
flip-flops and 160 pad scan links (R15). Scan links took 2,236 buffers
until R10, when the top's chains were kept together by clock gate
(section 10), which took them to 185.

The grade g1000 repairs hold with the same margins. Its slice repairs
setup with 60 ps after the clock tree and 55 ps on global routes
(section 12.8). Its final layouts hold
471 hold buffers in the slice (39.0 um2) and 1,319 in the top (112.7 um2,
R19), against 577 and 1,077 in release 1.1 (R15).

9.5 Results
-----------

The timing of release 1.1 is listed below. Sign-off figures are on
extracted parasitics with 5% OCV in both modes at SS, TT and FF. Flat
timing is the project's own check of both levels' extracted netlists in
both modes at SS and FF. The release run R16 gave the same figures.

=========================  ===========  ======================  ======================  ====================
Scope                      Check        Release 1.1 (R15)       g1000 (R19)             Source
=========================  ===========  ======================  ======================  ====================
``rob_slice``              setup, SS    +81.7 ps                +62.8 ps                sign-off
``rob_slice``              hold, FF     +15.1 ps                +10.1 ps                sign-off
``rob_top``                setup, SS    +153.5 ps               +90.2 ps                sign-off
``rob_top``                hold, FF     +7.8 ps                 +9.6 ps                 sign-off
both levels, flat          setup, SS    +69.6 ps                +49.4 ps                flat timing
both levels, flat          hold, FF     +7.7 ps                 +8.9 ps                 flat timing
top to slice pins          setup, SS    +289.5 ps (estimate)    +186.4 ps (estimate)    final stage report
top to slice pins          hold, FF     +46.7 ps (estimate)     +23.2 ps (estimate)     final stage report
slice pins to top          setup, SS    +264.5 ps (estimate)    +173.1 ps (estimate)    final stage report
slice pins to top          hold, FF     +22.8 ps (estimate)     +24.0 ps (estimate)     final stage report
=========================  ===========  ======================  ======================  ====================

The paths between the top and the slices rest on the slice's timing view
and are estimates. Flat timing times them on both levels' own extracted
netlists. Its worst setup path is the slice's find-first into the
picked-select register, in every slice, and its worst hold path a scan
link of the top at FF. Every figure on a register-file path rests on the
typical-only view and is an estimate.

The grade g1000 is timed in the same way at 1,000 ps (R19). Its slice's
worst setup path is the same find-first into the picked-select register.
The top's is the release arbiter's age compare from slice 0's queue head
into the DMA output buffer, and its worst hold path is the input
``xlt_rsp_data[36]``. Flat timing finds the allocation find-first of the
free vector in every slice worst at SS and a register-to-register path of
the sequencer worst at FF.

10. Scan and cell mix
=====================

The design is fully scanned. Every flip-flop is on a chain except the first
stage of each synchronizer, reset synchronizers included (DR-9). Chains
hold at most 400 flip-flops and stay within one clock domain. The chains
of release 1.1 are listed below.

==========================  ============  ==============================================
Level                       Clock         Release 1.1 (R15)
==========================  ============  ==============================================
each slice                  ``clk``       12 chains of 231 or 232, 2,773 flip-flops
top's own logic             ``clk``       20 chains of 375 or 376, 7,510 flip-flops
top's own logic             ``ring_clk``  1 chain of 220 flip-flops
==========================  ============  ==============================================

Chains are stitched by location after a first placement. The flip-flops of
one clock are cut into strips from west to east, one a chain, and each
chain runs down the west half of its strip and back up the east half, so
that it starts and ends near the pins on the north edge. The top's chains
then keep the flip-flops of each clock gate in one run, placed where the
first of them is reached, and the group of the chain's last flip-flop goes
last, so the chain still ends beside its port. A link between two gated
branches carries their skew into the shift hold check, and a link inside
one branch carries almost none (R10). The slice has one clock gate and
keeps the order by location.

SLVT cells are used only on critical paths and stay at most 25% of the
cells of each level. Release 1.1 has 49 of the slice's 17,432 standard
cells (0.3%) and 702 of the top's 25,781 (2.7%) in SLVT, with fill, tap
and decap cells left out (R15). The grade g1000 has 271 of the slice's
17,657 (1.5%) and 2,155 of the top's 26,402 (8.2%) in SLVT, counted in the
same way (R19). Its chains equal those of release 1.1.

11. ECO revision
================

After netlist freeze the translation unit moves to the far side of the die.
The ECO revision moves the translation request and response pins from the
north edge to the east edge in the same order, and tightens their budget to
52% and the DMA output budget to 50%. That leaves 564 ps inside the block
for the translation ports and 588 ps for the DMA port. The clock tree is
frozen, no flip-flop is added, slice outlines and pins stay, and at most 5%
of the instances of each level are added, resized or moved. The ECO is a
script on the routed database and is proved equivalent to the frozen RTL.

The base layout prepares for it as follows:

* The translation pins sit at the east end of the north edge, next to the
  north-east corner, in the order that the east edge will use.
* The 9.9 um channel east of slice 3 and the east edge above the DMA
  pins (section 8.2) are kept free for the moved pins and their buffers.
* A what-if timing run of the base layout with the ECO's pins and budgets
  is kept from the first placement on, so that its paths are known before
  freeze.
* The final stage of the base reports the slack of the translation and DMA
  ports with the ECO's budgets, on the base pins.

The ECO script makes the far translation drivers stronger in place and
repairs setup and hold. The two rows under the north edge get no via from
the M5 straps (review row R12-3), so the script blocks every gap between
the cells it leaves in those rows while it legalizes the cells that it
adds, resizes or moves, which go below them. The blockages are removed
before fill, since each row's n-well reaches its taps through the
fillers.

The translation request build, the response capture and the DMA output
buffer were planned within a short reach of the east edge. In the layout
of release 1.0 the placer put the response capture (47 um from the east
edge) and the DMA buffer (84 um) there, but the request buffer near the
middle of the spine, about 230 um from the corner, because its inputs come
from every slice. A placement region that held the three near the corner
overflowed the global route there and was not kept (run R10).

In release 1.1 the ECO script moves the 228 translation pins to the east
edge, from 2.5 um below the north-east corner down to 57.6 um, in the
order of the north edge, and routes their nets again (184 nets in all by
the sign-off command's count). With the pins on the east edge one
endpoint, ``xlt_req_data[57]`` at -3.9 ps, misses the repair margin of
5 ps, and the repair resizes one buffer (``rebuffer5866``, from
``BUFx2_ASAP7_75t_R`` to ``BUFx6f_ASAP7_75t_SL``). No cell is added or
moved, and the slice is not changed. The slack at SS of the ports with
the ECO's budgets is listed below, from the ECO script's own timing on the
base layout, with the pins moved and after the repair, and then from the
sign-off command.

=====================  ==============  ==============  ==============  ====================
Ports                  Base pins       East pins       Routed ECO      Sign-off, ECO
                       (R15)           (R15)           (R15)           (R15)
=====================  ==============  ==============  ==============  ====================
translation inputs     +73.7 ps        +22.0 ps        +22.0 ps        +21.2 ps
translation outputs    +53.0 ps        -3.9 ps         +5.6 ps         +51.1 ps
DMA input              +100.3 ps       +97.9 ps        +97.9 ps        +103.7 ps
DMA outputs            +99.0 ps        +98.9 ps        +98.9 ps        +150.7 ps
=====================  ==============  ==============  ==============  ====================

The worst ECO path is ``xlt_req_ready`` into the clock gate of the request
buffer's head register. The gate is clocked about 200 ps before the
registers' mean arrival, by the depth of its own subtree, so a ready input
has that much less time than one that ends at a flip-flop (review row
R4-4). The pin stands beside slice 3, and the path leaves +21.2 ps in
sign-off (R15), against +35.8 ps in release 1.0 (R12). Flat timing of both
levels puts the ECO's worst path at ``xlt_req_data[17]``, at +11.0 ps at
SS, with +7.7 ps of hold at FF (R15). The sign-off command times the
translation outputs 40 to 45 ps looser than the ECO script and flat timing
do. Each takes the port budgets from the register nearest the mean clock
arrival, but the sign-off command picks it over all three corners at once
and the others at one corner, so each times against another register.

12. Speed grade g1000
=====================

The grade g1000 is the same block with the core clock at 1.0 ns (1 GHz) at
SS, 0.63 V, 100 C. It keeps the RTL, the die of 465.264 x 103.68 um, the
slice outline, every pin and its order, 35 ps of setup and 8 ps of hold
uncertainty, the 5% derates and the 10% derate of the delays of the
register files, whose view is typical only. Its levels are ``rob_slice_g1000`` and
``rob_top_g1000``. The port budgets stay shares of the period, and the
ring and scan shift keep their clocks. The limits that differ from the
base are listed below.

===============================  ================  ================
Limit                            ``rob_slice``     ``rob_top``
===============================  ================  ================
core period                      1,000 ps          1,000 ps
static drop per rail             1.2%              1.8%
register file, 128x64            1.65 mW           1.65 mW
register file, 64x64             0.95 mW           none placed
===============================  ================  ================

Sections 12.1 to 12.7 are the plan of the grade, written from the reports
of release 1.1 (R15). Figures named R15 are release 1.1's own. Figures
marked "estimated from R15" were computed from them, mostly by timing
R15's routed databases and extracted parasitics again at 1,000 ps without
any change. One trial layout of the grade, the release flow at 1.0 ns
(trial A of R18), had been built when the plan was written. Its figures
were left out of the plan, and section 12.8 sets the built grade against
it.

12.1 Period budget
------------------

The budget at SS is derived below in the way of section 9.1.

=========================================  ================================
Item                                       Value
=========================================  ================================
period                                     1,000 ps
less setup uncertainty                     1,000 - 35 = 965 ps
path delay before the 5% late derate       965 / 1.05 = 919 ps
loss against release 1.1, internal path    1,176 - 1,000 = 176 ps
loss, port path                            176 ps less the fall of its
                                           budget, 96.0 ps at 45% (530 to
                                           450 ps)
margin kept at every level                 20 ps
=========================================  ================================

The margin of 20 ps covers the step from a trial on a fixed layout to
sign-off on the grade's own wires. Flat timing of both levels puts the
slice's paths lower than the slice's own sign-off. At 1,000 ps on release
1.1's layouts the step is 6 to 21 ps by class (estimated from R15). The
gain that a path needs is therefore its loss, less its slack at 1,176 ps,
plus the margin, plus its class's flat step, which the table of section
12.2 lists (review row R6-1). A path from one register file to another
keeps 1,000 - 35 - 240 - 55 = 670 ps for its logic and wires, with the
read access of 218 ps and the setup check of 50 ps both taken 10% larger,
or 638 ps before the 5% late derate (review row R6-8).

12.2 Paths that set the grade
-----------------------------

The worst path of each class is listed below with its slack in release 1.1
and again at 1,000 ps on the same layout, the further step that flat timing
of both levels takes off it, and the gain that it needs. The slacks at
1,176 ps marked R15 are release 1.1's sign-off or flat figures. Every other
figure is estimated from R15, and every path that ends at or starts from a
register file rests on the typical-only view and is an estimate. A dash in
the flat column marks a class whose flat step was not measured.

==================================  =========  =========  ======  =========
Path (start to end)                 At 1,176   At 1,000   Flat    Gain
                                    ps         ps         step    needed
==================================  =========  =========  ======  =========
slice find-first                    +81.7      -94.3      11.7    126.0
(``u_entry_state.responded`` to     (R15)
``u_pick.picked_select``)
pick to to-error bit                +99.3      -76.7      19.9    116.6
(``picked_entry_q`` to
``u_entry_state.to_error``)
pick to head bit                    +113.9     -62.1      20.9    103.0
(``picked_entry_q`` to
``u_entry_state.head``)
allocation find-first               +95.5      -80.5      12.2    112.7
(``u_free.free_entry``)
pick to next-pointer read           +95.1      -80.9      6 to    107 to
address                                                   11      112
pick to descriptor read address     +88.7      -87.3      6 to    113 to
(bank 1, low half)                                        11      118
age clamp (``picked_entry_q`` to    +103.5     -72.5      --      92.5
``u_release.rel_age``)
descriptor read to                  +127.7     -48.3      --      68.3
``u_release.rel_age``
pick to next-pointer read enable    +177.2     +1.2       --      18.8
next-pointer data to the            +336.3     +160.3     --      none
successor's head bit
tail-table read to head bit         +241.1     +65.1      --      none
entry-table read to busy bit        +356.3     +180.3     --      none
top, ``wr_valid`` into the work     +153.5     +57.5      --      none
request skid's main gate enable     (R15)
top, translation request read       +172.5     -3.5       --      23.5
pointer to buffer head data
flat, find-first in every slice     +69.6      -106.4     --      126.4
                                    (R15)
flat, slice 3's ``rsp_dropped``     +431.3     +255.3     --      none
to the top's event counter
flat, top to slice 3's              +362.6     +186.6     --      none
``clear_valid`` register
==================================  =========  =========  ======  =========

At 1,000 ps the slice fails at 887 of its 6,349 timed endpoints (WNS
-94.3 ps, TNS -33.6 ns), and 1,161 end below +20 ps. The failing
endpoints are mainly the picked-select register (256), the to-error (231)
and head (187) bits, whose worst paths start at the picked entry register
and the rest at the append's flow register (to-error -65.2 ps), the
faulted (56) and responded (38) bits, the inputs of the register files
(43, of which 39 are read addresses), the pick's rotating masks (42) and
the release register's age field (17). The top fails at 3 endpoints, all
in the translation request buffer, and 15 end below +20 ps (estimated
from R15). The age clamp and the head bit were added to the table and the
to-error path's start corrected after the review (rows R6-1, R6-2).

The port path into the gate enable loses only 96.0 ps, because its input
delay is 45% of the period (450 ps instead of 530 ps). The slice's spine
ports are 50% of the period on each side, so in the slice's own check the
paths to and from its pins lose 88 ps. The top times the same paths
through the slice's timing view, whose arcs end at the slice's registers,
so there they lose the whole 176 ps (review row R6-3). Their release 1.1
figures at the top (+289.5 ps into the slices, +264.5 ps out of them, R15,
estimates) then become about +113.5 and +88.5 ps. The slice's view also
states a minimum period of 1,112.7 ps, which the grade's own view
replaces.

The arrival of the paths that need a gain is split below at 1,176 ps.
Times are in ps with the derates. Clock is the arrival at the launching
pin, start is the flip-flop's clock to output or the register file's read
access, and the capture terms are the capture clock's arrival within its
cycle, the uncertainty, the reconvergence credit and the setup time.

===========================  ========  ======  ==============  =====  ============================
Path                         Clock     Start   Logic (cells)   Wires  Capture, uncertainty,
                                                                      credit, setup
===========================  ========  ======  ==============  =====  ============================
find-first, slice            245.9     102.7   879.8 (24)      18.8   204.2, 35.0, 12.3, 28.6
find-first, flat             521.0     104.7   890.9 (24)      18.4   448.9, 35.0, 44.1, 29.0
pick to next-pointer         248.1     72.1    766.1 (20)      40.3   130.5, 35.0, 0, 50.0
address
pick to descriptor address   248.1     72.1    766.1 (20)      50.2   134.2, 35.0, 0, 50.0
descriptor read              154.3     239.8   763.1 (20)      39.3   206.0, 35.0, 0, 22.8
top, translation request     544.1     114.4   777.5 (14)      24.5   473.3, 35.0, 51.4, 32.7
read pointer
top, port into gate enable   1,083.3   44.8    128.1 (4)       4.8    338.9, 35.0, 0, 65.4
===========================  ========  ======  ==============  =====  ============================

The port path's clock column holds the arrival of the register that the
constraints take as reference (553.3 ps, with the derate) plus the input
delay of 530 ps. The mean arrival of the top's registers at SS is 514.3 ps
(R15). The gate is clocked 214 ps before that
mean, by the depth of its own subtree. The flat figures come from a timing
run of R15's netlists that gave +70.0 ps where R15's own check gave
+69.6 ps.

The logic of these paths is split by threshold below (ps, and cells).

===========================  ==============  ==============  ==============
Path                         RVT             LVT             SLVT
===========================  ==============  ==============  ==============
find-first, slice            499.7 (14)      299.1 (8)       81.0 (2)
pick to next-pointer         412.4 (10)      239.6 (7)       114.1 (3)
address
descriptor read              126.3 (3)       580.1 (16)      56.7 (1)
top, translation request     777.5 (14)      0               0
read pointer
===========================  ==============  ==============  ==============

An SLVT cell at SS is 0.59 to 0.69 of the RVT cell's delay and an LVT cell
0.74 to 0.81, in the kit's tables for NAND2, INV, AND3, OR2, AO221 and BUF
at one load and slew. SLVT is therefore 0.79 to 0.85 of LVT.

The means planned for each path are listed below with the reason.

===========================  ============================================================
Path                         Means and reason
===========================  ============================================================
find-first                   Vt first. The 14 RVT cells carry 499.7 ps, and SLVT would
                             take 155 to 205 ps off them, more than the 126.4 ps needed.
                             Skew next. The responded register is launched 41.7 ps after
                             the picked-select register is captured, of which 12.3 ps
                             is credited back, so up to about 20 ps can come from the
                             two leaf buffers. Wires are 18.8 ps, so placement gains
                             little. The last stage (``AND2x6``, ``BUFx12f``, 18.8 fF)
                             is sized again with the rest.
pick to register-file        Sizing and placement first. The last buffer drives the read
addresses                    address of every register file (47.7 fF, 134.5 ps of slew,
                             90.8 ps with its wire), and one driver per macro channel
                             halves that load. Vt on the 10 RVT cells gives the rest.
                             Skew is a trade, since the macros' early clock costs these
                             paths what it gives the read paths.
register-file reads          Vt. The descriptor read is mostly LVT already, and SLVT on
                             its 16 LVT cells takes about 100 ps off. The read paths
                             start 52 to 56 ps before their capture clock, because of
                             the macros' lead, which the plan keeps.
top, translation request     Vt on about a quarter of the 14 RVT cells (23.5 ps needed).
read pointer
port into gate enable        None. The path keeps +57.5 ps because its budget scales with
                             the period.
===========================  ============================================================

The register files' clock lead sets the split between their input and
read paths. At 1,000 ps the input paths need 107 to 118 ps and the read
path 68.3 ps, while the age clamp into the same release register needs
92.5 ps whatever the lead. The lead also shrinks with the corner faster
than the tree does. In release 1.1 the slice's lead is 88.3 ps at SS and
45.3 ps at FF (section 3.3), so a change of the branch moves the lead at
FF by about half as much as at SS. The lead is held to 50 ps, within
10 ps, at FF, where it meets the register files' hold, and the grade's
first clock tree measures it at both corners before any path is repaired
(review row R6-5).

The constraints derate the register files' cell delays, and so their read
access, by 10%, as sign-off requires of a cell with only a typical view.
Their setup and hold checks are timed at the view's 50 ps without a
derate. A 10% larger check would take 5 ps more at every register-file
input, in setup at SS and in hold at FF, so the grade keeps at least that
much slack there beyond its margin. Section 12.8 gives the built figures
(review row R6-4).

12.3 Cell mix
-------------

The SLVT share is bounded from the fan-in cones of the endpoints that end
below +20 ps at 1,000 ps, and measured in a trial that swapped the worst
path's slowest cells on the unchanged layout until every endpoint kept
+20 ps. Only logic cells count. Fill, tap and decap cells are left out, as
in section 10.

====================================  ===================  ===================  ====================
Figure                                ``rob_slice``        ``rob_top``          Source
====================================  ===================  ===================  ====================
SLVT in release 1.1                   49 of 17,432         702 of 25,781        R15
                                      (0.3%)               (2.7%)
endpoints below +20 ps at 1,000 ps    1,161                15                   estimated from R15
logic cells in their cones            9,330                1,601                estimated from R15
bound, every cone cell in SLVT        9,336 (53.6%)        2,006 (7.8%)         estimated from R15
cells whose own slack is below +20    5,659                228                  estimated from R15
ps
bound, every such cell in SLVT        5,666 (32.5%)        846 (3.3%)           estimated from R15
trial, cells swapped to SLVT          713                  9                    estimated from R15
trial, SLVT share and WNS             762 (4.4%),          711 (2.8%),          estimated from R15
                                      +20.1 ps             +20.0 ps
trial with LVT first, SLVT and LVT    143 (0.8%) and       not run
                                      1,357 (7.8%),
                                      +20.2 ps
planned share                         at most 10%          at most 5%           estimated from R15
====================================  ===================  ===================  ====================

Both bounds of the slice exceed 25%, so the slice cannot close by turning
every slow cell to SLVT. The trial closed it with 713 swaps, because most
failing endpoints share the find-first and pick trunks. The trial changed
neither placement nor sizing, and the register-file paths in it rest on the
typical-only view. The plan allows twice the trial's share in the slice,
since a new synthesis and placement will not reproduce release 1.1's
paths exactly.

12.4 Hold repair
----------------

Hold is checked at FF and does not depend on the period, so only faster
cells, new buffers and a new register-file lead change it. The hold
buffers of release 1.1 are listed below by the pin that they finally drive.

==========================  ===================  ===================
Class                       ``rob_slice`` (R15)  ``rob_top`` (R15)
==========================  ===================  ===================
input ports                 0                    738 (713 ``clk``,
                                                 25 ``ring_clk``)
flip-flop data inputs       376                  164
scan links                  199                  160
other                       2                    15
total                       577 (49.1 um2)       1,077 (83.5 um2)
==========================  ===================  ===================

The slice's buffers stand in the cell band above the macros (405), beside
the macro row outside the channels (155) and in channel B (17). Channels A
and C hold none. Counted by the first load of each buffer's net, none of
them pads a register-file input.
The top's buffers all stand in the spine. 5 of them lie within 10 um of
the busiest cut (356.5 um), and none of their nets crosses it.

On the trial's 713 SLVT cells the slice's hold at FF did not move. The
worst stays +15.06 ps, no endpoint got worse, and 198 endpoints got
better (estimated from R15).

The grade may add up to 150 hold buffers in the slice (about 12.8 um2,
0.5% of its cell area) and 270 in the top (about 20.9 um2, 0.5%). A hold
buffer splits a net beside its sink, so it adds no crossing of a cut. The
spine's busiest cut takes 46.4% of the M2, M4 and M6 tracks (985
crossings, R15) and keeps that figure as long as no repair moves a
buffer across it. The densest 20 um of the spine (340 to 360 um) holds
58.9% of cells (R15), so buffers added there are checked against the
placement density of 60%. In the slice, the routed wires fill on average
about 20% of the M2 tracks, 28% of M3, 34% of M4, 27% of M5 and 37% of M6
outside the macros' blockage and the straps (estimated from R15). The
channels keep their 50% placement density in the middle, which leaves
room for the buffers of the register files' inputs should the new lead
call for them.

12.5 Static IR drop
-------------------

The drop scales with the current. Switching and internal power rise by
1,000 / 850 = 1.176, leakage stays, and each register file counts 1.65 mW
(128x64) or 0.95 mW (64x64) instead of 1.4 mW or 0.8 mW, beside its own
Liberty power. Both levels then rise by 1.174. The drops are listed below
against the grade's shares of 0.70 V.

=========  ===============  ========================  ===========================  ==========
Level      Share            Release 1.1 (R15)         At 1 GHz (estimated from     Left
                                                      R15, estimate)
=========  ===============  ========================  ===========================  ==========
slice      1.2% (8.4 mV)    VDD 0.93% (6.49 mV),      VDD 1.09% (7.62 mV),         0.11%
                            VSS 0.88% (6.13 mV)       VSS 1.03% (7.20 mV)
top        1.8% (12.6 mV)   VDD 1.34% (9.40 mV),      VDD 1.58% (11.03 mV),        0.21%
                            VSS 1.36% (9.51 mV)       VSS 1.59% (11.16 mV)
sum        3% (21.0 mV)     VDD 2.27%, VSS 2.23%      VDD 2.66%, VSS 2.62%         0.34%
=========  ===============  ========================  ===========================  ==========

Neither level needs a change of its grid. The slice keeps the least, 0.11%
of 1.2%. Its worst point is on the west side of descriptor bank 0, about
(22.9, 33.75) um, next to the pin edge whose M4 vias were removed (section
8.4), and it rests on the register files' typical-only power. Should the
grade's first layout pass 1.2% there, the M5 straps over descriptor bank 0
are placed at half their pitch, which doubles the vias onto its supply
bars away from the pin edge. The SLVT cells of the trial add about 0.01 mW
of leakage, which the figures include. Added hold buffers and sizing are
not counted.

12.6 Power
----------

Power at TT is scaled in the same way from release 1.1's workload. The
top's own part is the block less its four slices, each of which counts
with its own run's figure.

=======================================  ==============  ====================
Part                                     Release 1.1     At 1 GHz (estimated
                                         (R15)           from R15, estimate)
=======================================  ==============  ====================
slice, cells                             4.56 mW         5.37 mW
slice, register files (Liberty)          32.99 mW        38.65 mW
slice, register files (counted)          9.20 mW         10.85 mW
``rob_slice``                            46.75 mW        54.87 mW
top's own cells                          7.50 mW         8.81 mW
sequence register files (Liberty)        9.42 mW         11.04 mW
sequence register files (counted)        2.80 mW         3.30 mW
top's own part                           19.72 mW        23.16 mW
``rob_top`` (block, four slices)         206.7 mW        242.6 mW
=======================================  ==============  ====================

The register files carry 90% of the slice's power and 88% of the block's
at both frequencies, and that part rests on their typical-only view. The figures hold the workload of
release 1.1 scaled by frequency, and the grade's own workload at 1.0 ns
replaces them at sign-off.

12.7 Open points
----------------

The following was not run for this plan:

* No layout of the grade was used for the plan. Every gain above is on
  release 1.1's placement, and the threshold trial of section 12.3 changed
  thresholds only.
* Hold at FF after the threshold trial was timed for the slice alone, not
  for the top or flat.
* The threshold trial with LVT first was run for the slice alone.
* The flat step was measured for six classes of section 12.2 only.
* The register files' lead at SS and FF with a new branch, which sets the
  split between their input and read paths.

12.8 Built grade
----------------

Both levels are synthesized for 1.0 ns, from the grade's functional
constraints, and laid out with the release flow and the grade's layout
constraints. The synthesis maps the slower cones to LVT and SLVT cells
itself (slice 7.1% LVT and 8.1% SLVT, top's own logic 3.9% and 1.5%), and
the layout's repair then sizes and buffers as in the base. The reset and
crossing bounds of the top are one core period, 1,000 ps. Three changes
came from the first layouts (run R18):

* The slice's tree came out lighter than the base's, and its register-file
  branch led it by only 25 ps at FF. The grade builds that branch of SLVT
  buffers and sizes it at FF, without the largest size, whose current set
  the slice's worst drop. A delay ahead of the slice's tree was tried
  first and dropped, because it made the top's tree 60 to 180 ps deeper.
* The top's register-file branch must tap a net in the first half of the
  tree. One of the grade's trees passed a net 433 ps deep beside the
  sequence register files, and a branch hung there kept only 32 ps of
  lead at FF. The base's tap is unchanged by the rule.
* The top's routing stage sizes a delay chain that was cut to one stage.

The top checks its clock against the minimum period in the slice's
timing view, which reads 20 to 40 ps above the slice's own need between
registers at SS. The base period leaves that room and 1,000 ps does not,
so the grade's slice keeps 60 ps of setup slack in the clock tree stage's
repair and 55 ps in the repair on global routes, where the base keeps 10
and 5 ps. The grade's slice view then gives 918 ps, and the A1 slice's
942 ps (run R43).

The plan and the built grade are compared below. The built figures come
from the sign-off command in run R19 unless marked. The register-file
input figures were timed by the flow's timer on R19's final databases and
extracted parasitics with the grade's functional constraints.

=================================  ==========================  ==============================
Figure                             Plan (sections 12.1 to      Built (R19)
                                   12.6)
=================================  ==========================  ==============================
slice setup at SS                  gain of up to 126 ps, with  +62.8 ps, find-first
                                   20 ps of margin             (``responded[72]`` to
                                                               ``picked_select[228]``)
slice hold at FF                   not changed by the period   +10.1 ps, ``rsp_addr[50]``
                                                               input (R15 +15.1 ps)
top setup at SS                    gain of 23.5 ps             +90.2 ps, release buffer 0's
                                                               head key to the DMA buffer
top hold at FF                     not changed by the period   +9.6 ps, ``xlt_rsp_data[36]``
                                                               input (R15 +7.8 ps)
flat setup at SS (own check)       at least +20 ps             +49.4 ps, slice 2's
                                                               allocation find-first
flat hold at FF (own check)        not changed by the period   +8.9 ps, a sequencer
                                                               register pair
register-file inputs, slice        5 ps beyond the margin      hold +35.0 ps at FF, setup
                                                               +58.3 ps at SS (estimate)
register-file inputs, top          5 ps beyond the margin      hold +31.1 ps at FF, setup
                                                               +116.3 ps at SS (estimate)
register-file lead, FF and SS      50 ps within 10 ps at FF    slice 42.2 and 92.5 ps, top
                                                               43.0 and 62.7 ps (flow
                                                               report)
SLVT share (own check)             at most 10% slice, 5% top   slice 271 of 17,657 (1.5%),
                                                               top 2,155 of 26,402 (8.2%)
hold buffers (final layout)        up to 150 and 270 more      slice 471 (R15 577), top
                                                               1,319 (R15 1,077)
busiest spine cut, M2, M4, M6      46.4%, unchanged            50.8%, 1,077 crossings at
                                                               316.5 um (script)
drop, slice VDD and VSS            1.09% and 1.03%             1.15% and 1.10% (estimate)
drop, top VDD and VSS              1.58% and 1.59%             1.57% and 1.59% (estimate)
power at TT, slice                 54.87 mW                    54.77 mW (estimate)
power at TT, block                 242.6 mW                    242.2 mW (estimate)
=================================  ==========================  ==============================

The slice's netlist from the synthesis for 1.0 ns held 1,219 SLVT cells,
of which 271 remain after the layout's repair, far fewer than the
threshold trial on release 1.1's netlist needed. The top, by contrast, uses more than the plan allowed,
within the limit of 25%, because the setup repair took SLVT buffers for
1,004 of its rebuffering cells along the spine. The busiest cut moved to
316.5 um, over slice 2, and rose to 50.8% of the tracks, above the 46% share
that section 8.3 plans for, and the layout still routed with no violation
at either level. The slice's drop leaves 0.35 mV of its share, at the same
pin buffer of descriptor bank 0 as the plan names. The sum of the two
levels' drops is 2.72% on VDD and 2.69% on VSS, within 3%.

13. Spare cells and metal-only changes
======================================

From release 1.3 every level of every build (base, ECO revision and the
1 GHz grade) carries spare cells, so that a functional change after
tapeout can be made in the metal and via masks alone. A change rewires
spare gates and spare flip-flops with new wires and vias. Every cell,
tap and filler stays where it was placed, and so do the clock tree, the
pins and the outline.

13.1 Islands
------------

Spares sit in islands of one fixed mix. Each island is three rows high
(0.81 um) and 2.7 um wide, and holds the cells below, all RVT at their
smallest allowed size. Names are ``spare_iNN_KIND_K``, with ``NN`` the
island and ``K`` the copy, and the island's two tie cells are
``spare_iNN_tielo_0`` and ``_1``. The tie cells are not counted as spares.

=====================  =====================  ======  =================================================
Kind                   Cell                   Count   Use
=====================  =====================  ======  =================================================
``ff``                 ``SDFHx1``             2       register, as every register of the design
``inv``                ``INVx1``              3       polarity, and the register outputs (QN only)
``nand2``              ``NAND2x1``            2       AND and OR terms with inverters
``nor2``               ``NOR2x1``             2       AND and OR terms with inverters
``aoi21``              ``AOI21x1``            1       AND-OR terms in one stage
``oai21``              ``OAI21x1``            1       OR-AND terms in one stage
``xor2``               ``XOR2x1``             1       parity, compare and toggle terms
``bufa``               ``BUFx2``              1       a long wire or a hold delay
``bufb``               ``BUFx4``              1       a long wire with several loads
=====================  =====================  ======  =================================================

The mix follows the cells that synthesis uses most. In the slice's
netlist inverters are 23% of cells, flip-flops 18%, AND-OR cells (AO21
to AO332) 17% and OR-AND cells (OA21 to OA332) 11%, with AND2 and AND3 at
13% and NOR2 and NAND2 at 4%. In the top's own logic flip-flops are 46%,
inverters 22% and the OR-AND and AND-OR cells 18%. A change is therefore
mostly AND and OR terms in front of a register, which the inverting
two-input gates and the AND-OR-invert and OR-AND-invert cells build in
one or two stages. The exclusive-OR serves counters and parity, which
take four NAND2 otherwise. Every input is tied low through the island's
tie cells (the first serves the flip-flops' D and the second row, the
second the third row), and every output floats.

13.2 Amount and spread
----------------------

The slice holds 20 islands (280 spares) and the top 30 islands (420
spares), 1.58% of the slice's standard cells and 1.31% of the top's in
the base (1.57% and 1.45% in the grade, whose top has fewer repair
buffers). Islands are placed
after the first global placement, on a grid of targets, each moved to
the nearest free place that is clear of fixed cells, macros with a 1 um
halo and placement blockages:

* Slice: five columns by three rows over the logic above the register
  files, and one island at mid height in each space beside and between
  the register files (the west and east strips and the three pin
  channels). Each pin channel's partial blockage leaves a band of eight
  rows at mid height for its island.
* Top: twenty islands along the middle of the spine, and two in each
  space beside and between the slices (the west margin, the three
  channels and the east channel), at a quarter and three quarters of the
  slices' height. No island stands within 6 um of the spine's busiest
  cuts, at 356.5 um in the base and 316.5 um in the grade, so that the
  cut's tracks stay for the wires of a change.

The largest distance from the centre of any standard cell to the centre
of the nearest island is 25 um at most. The built layouts give 13.9 um
in the slice and 22.0 um in the top (section 13.6). The spare report
(``scripts/spare_report.py``, run by ``make signoff`` on every level)
counts the spares by kind, their share of the level's standard cells and
cell area, each island's mix and flip-flops, the free spares and that
largest distance, and fails on an island short of a kind, fewer than two
flip-flops, a distance over 25 um or a share outside 1% to 3%.

13.3 Spare flip-flops
---------------------

A spare flip-flop is a scan flip-flop on the core clock ``clk``, joined
to the clock port's net before clock tree synthesis, so the tree builds
it in as one more sink. Its scan enable is ``scan_en``, and the chains are
stitched by location after the islands are placed, so each spare is on a
chain as every register is. Its D is tied low. The design's registers
are reset synchronously through their D logic from the level's reset
synchronizer, so a spare holds 0, the reset value, from the first clock
edge, and a change that uses it carries the reset term in the logic that
it maps onto the island's gates. Using a spare flip-flop therefore adds
no clock cell and keeps full scan. The longest chains are 235 flip-flops
in the slice and 379 in the top (at most 400). The grade's top has the
same 379.

A spare flip-flop hangs on ``clk`` alone. A change needing a register
behind a clock gate, or on ``ring_clk``, must build the enable as logic
in front of a spare (a hold multiplexer of AOI21 and inverters) or
cannot be made.

13.4 Insertion and cost
-----------------------

The islands are created in the placement stage of every build, after the
first global placement and before scan stitching, timing-driven
placement and clock tree synthesis. They are placed FIRM, so placement
and legalization place the design around them, and the spare gates and
tie nets are dont_touch, so repair leaves them alone. The spare flip-flops
are left free for the tree builder.

Inserting them changed the layouts in two further ways:

* The slice's tree came out about 16 ps earlier at FF with the spare
  sinks, and the register-file branch sized at SS then led the flip-flops
  by only 30 to 33 ps at FF, against 50 ps within 10 ps. The base now
  builds the branch of SLVT buffers sized at FF, as the grade does. It
  leads by 45.3 ps at FF.
* With the spare flip-flops on the chains, a few scan links from
  flip-flops that also drive logic came out up to 110 ps over the 320 ps
  slew limit at SS, which no repair after placement mended. Slew and load
  repair now runs on the slice's global routes. At the top the same
  call added about 6,000 buffers for no limit, and the top meets its
  limits without it.

The cost of the spares in area, timing, hold, drop, power and routing is
given per level in section 13.6.

13.5 Metal-only stage
---------------------

The metal-only stage takes a level's routed database and a changed copy of
one or more of its RTL files, and writes a new database, netlist, DEF and
GDS in which only wires and vias differ. ``make a1`` runs it for revision
A1 on both levels (section 14), and ``make metal-change PROBE=LEVEL`` for
a probe. The routed level is copied into the change's folder whenever its
content changes, and is never rebuilt from there.

1. The changed RTL is synthesized as the level's own, with the same
   script, constraints and thread count.
2. ``scripts/eco_cones.py`` compares the routed level's netlist with the
   new one at every register and output. Nets are matched by value: each
   net gets the vector of its values under 4,096 random values of the
   registers, ports and macro outputs, shared by both netlists, so that
   the layout's resizing, buffering and restructuring do not hide a net.
   An endpoint whose cone differs from the one in the level's own
   synthesis but whose random values agree is compared on every value of
   its inputs, where they are 22 or fewer, so that a change that shows
   only under many conditions at once (an address decode, say) is found.
   A register whose D differs is changed, one that the level lacks is
   new, and an output that differs moves the input of its port buffer. A
   register that the new netlist drops stays in place, unread. A register
   whose clock changes, a new register that is not on ``clk``, and a
   changed input of a register file or clock gate stop the stage with a
   plain message.
3. The next state of each endpoint is first sought as a function of two
   or three nets that the level already carries near it (its old cone,
   the D and output nets of its module's registers and the new
   registers), in the forms F(a, b) and F(a, G(b, c)). Otherwise its cone
   is copied from the new netlist back to the nearest nets whose values
   the level already has, or their complements, and back to nets of the
   old cone that are equal on every value for an endpoint compared that
   way. Endpoints of one value share one output, and an endpoint whose
   value the level already carries is wired to it directly.
4. That logic is synthesized onto the islands' gates alone (every other
   cell barred), and the result is written as a plan of spare gates and
   connections, with every copy of each net that the plan reads.
5. The layout stage gives each new register the free spare flip-flop
   nearest to the change, and places the gates from the endpoints back,
   each on the nearest free spare of its cell. Of the copies of a value
   (a buffered copy, for example) it takes one whose driver keeps 200 ps
   of setup slack at SS, since the new load slows every path through that
   driver, then one without wires on the held layers, then the one with a
   pin nearest to where the value is read. It writes the map of the
   spares it used (``spares_used.txt``: spare, island, and the gate or
   register of the change), which the cone script reads in a later
   change, so that a used spare flip-flop goes by its register's name.
6. The held layers are the top two routing layers of the level and the
   vias into them (M5, M6, V4 and V5 in the slice; M6, M7, V5 and V6 in the
   top). The nets of the change are routed in a scratch session read from
   the DEF, in which every net whose pins did not change is special, with
   its shapes as drawn, so that the router leaves it as it is. The wires
   of a net with a non-default rule (the clock tree's) are drawn wider by
   the rule's extra spacing, because the router holds special wiring to
   the layer's own spacing, and a new wire beside a clock wire would load
   the clock. A new net is
   routed whole below the held layers (M2 to M4 in the slice, M2 to M5 in
   the top). A net of the level keeps its wires: a pin that left it loses
   only the via that reached it, and a new pin gets a branch of its own,
   which ends on the middle of the net's nearest lower wire or, where only
   a pin of the net is near, at that pin. A net without wires on the held
   layers is routed whole instead of branching from a pin, since such a
   branch crowds the pin's access. The routes and branches are spliced
   into the changed DEF, and the final database is read from that DEF.
7. The routed change is then timed on extracted wires. A net that the
   change loads and whose slew at SS exceeds 300 ps moves its new loads
   behind a free island buffer by its driver, the worst net first: the
   nearest BUFx4, unless a BUFx2 lies more than 10 um nearer. A changed endpoint with
   less than 10 ps of hold slack at FF gets the nearest free BUFx2 or
   BUFx4 in front of it, up to four, as long as its setup at SS keeps
   60 ps. The new nets are routed as in step 6.
8. The stage's report (``reports/metal_change.rpt``) gives setup at SS and
   hold at FF before and after, the cells rewired, the spares used by kind
   and island, the setup slack at SS of each driver of a net that the
   change loads before and after the change, each changed endpoint's
   slack before the hold delay, the buffers for slew, the
   nets routed, trimmed and branched, the wires and vias that changed on
   each layer against the released DEF, and the router's rule and wiring
   checks of the final DEF.

Sign-off of a change uses the level's limits with a frozen check against
the released routed DEF that keeps ``base_layers``, ``clock_tree``,
``pins`` and ``outline`` and holds the layers of step 6, and equivalence
against the changed RTL's synthesized netlist. The grid's straps are
special nets and are never routed by the stage. A net that loses its only
load keeps its wires from its driver as a dead end, which the router's
wiring check counts.

The scheme cannot make a change that needs more flip-flops or more gates
of one kind than the islands near it hold (the stage takes farther
islands, at a cost in timing, until none is left), a new clock gate or
clock, a new macro or port, or a change of a register's clock. An endpoint
that reads more than 22 registers and ports is compared by random values
alone, and the equivalence check of the result settles it.

13.6 Built layouts
------------------

The levels of release 1.3 are compared with those of release 1.2 below,
from the sign-off command in run R22 (release 1.2: R15 and R19) unless
marked. Standard cells leave out fill, taps and decap. Power and drop rest
on the register files' typical-only view and are estimates.

=================================  ==================  ==================  ==================  ==================
Figure                             Slice, 1.2 / 1.3    Top, 1.2 / 1.3      Grade slice,        Grade top,
                                                                           1.2 / 1.3           1.2 / 1.3
=================================  ==================  ==================  ==================  ==================
standard cells                     17,432 / 17,758     25,781 / 26,619     17,657 / 17,925     26,402 / 28,145
spares (share of cells)            0 / 280 (1.58%)     0 / 420 (1.58%)     0 / 280 (1.56%)     0 / 420 (1.49%)
largest distance to an island      -- / 13.9 um        -- / 21.8 um        -- / 13.9 um        -- / 21.9 um
cell area                          2,377 / 2,402 um2   4,618 / 4,733 um2   2,383 / 2,429 um2   4,615 / 4,813 um2
utilization                        60.6% / 61.0%       71.5% / 71.7%       60.7% / 61.3%       71.5% / 71.9%
setup at SS                        +81.7 / +99.8 ps    +153.5 / +139.3 ps  +62.8 / +41.6 ps    +90.2 / +75.5 ps
hold at FF                         +15.1 / +11.7 ps    +7.8 / +9.0 ps      +10.1 / +12.0 ps    +9.6 / +13.5 ps
hold buffers (final DEF)           577 / 411           1,077 / 986         471 / 415           1,319 / 2,512
SLVT share (own check)             0.3% / 0.7%         2.7% / 2.9%         1.5% / 1.2%         8.2% / 11.0%
longest chain                      232 / 235           376 / 379           232 / 235           376 / 379
drop, VDD / VSS                    0.93 / 0.88% to     1.34 / 1.36% to     1.15 / 1.10% to     1.57 / 1.59% to
                                   0.87 / 0.88%        1.34 / 1.36%        0.98 / 1.00%        1.58 / 1.59%
power at TT                        46.75 / 46.76 mW    206.7 / 207.1 mW    54.77 / 54.90 mW    242.3 / 243.3 mW
=================================  ==================  ==================  ==================  ==================

Flat timing (own check) gives setup +90.1 ps and hold +9.5 ps in the base
(release 1.2: +69.6 and +7.7 ps), +2.1 ps and +9.5 ps in the ECO revision
(+11.0 and +7.7 ps) and +29.7 ps and +7.0 ps in the grade (+49.4 and
+8.9 ps). The spine's busiest cut lies at 297.5 um in the base (44.7% of
the M2, M4 and M6 tracks, against 46.4% at 356.5 um) and at 349.5 um in the
grade (50.7%, against 50.8% at 316.5 um).

The spares themselves take 36 um2 in the slice and 54 um2 in the top, and
raise the utilization by about 0.3 points. The rest of the changes comes
from the layouts placed and repaired around them. The grade's slice
keeps 21 ps less setup margin than in release 1.2, on a pick path
(``u_pick.picked_select[112]`` to ``picked_select[146]``), whose cause was
not traced further. The grade's top keeps 15 ps of hold margin in its
last repair, because its flat timing had read the write skid buffer's
port hold paths at -3.3 ps (run R22). Its final layout holds 2,512 hold
buffers (343 of them SLVT), against 1,319 in release 1.2, and its SLVT
share is 11.0%, within 25% and above the 5% that the grade's plan
allowed. Every level routes with no violation, and DRC and LVS are clean
at every level (R22).

14. Revision A1
===============

Release 1.3 is revision A0, the block as taped out. Revision A1 is its
first functional change, made in the metal and via masks alone on A0's
routed ``rob_slice`` and ``rob_top``, and released as 1.4. Its levels are
``rob_slice_a1`` and ``rob_top_a1``, signed off under the base's limits.
The ECO revision and the 1 GHz grade keep A0's function.

Every mask of A0 changes with the repairs of the clear sequence, the
release path, the ring reset, the age compare and the ring crossing, so
A1's levels, its ECO revision's top and the grade's A1 levels are laid out
from A1's RTL by the whole flow, as A0's are (``make REV=a1``). The
metal-only stage of section 13.5 and the A1 checks that go with it are
kept in the tree (``tools/metal.mk``, ``tools/a1.mk``) and run at commit
``1cca680``, release 1.7. Sections 14.2 to 15 describe A1 as that stage
made it up to release 1.7.

14.1 Function
-------------

A QP in error completes every later request as an error completion, and
software may clear its error state only once it holds every one of them
(interface datasheet, section 4.3). In A0 nothing at the ports tells
software when that is, so an early clear is ignored and counted, and
software must try again. A1 marks the completion after which, as far as
the slice can tell, no request of the QP is left:

=========  =====================  ============================================
Revision   ``ID``                 Error completion bit 28
=========  =====================  ============================================
A0         0x524F_4201            zero
A1         0x524F_4202            ``last``: 1 when no later request of the QP
                                  was appended to the request's chain at its
                                  release in the slice
=========  =====================  ============================================

Bits [31:29] of the error completion stay zero, and DMA read requests do
not change.

``last`` is the walk's empty case of section 5.4. At the walk that follows
the request's pick, the slice either finds the request linked to a
successor, which then becomes the flow's head, or marks the flow empty.
A later request of the QP that reaches the append stage in the pick cycle
or earlier has set the linked bit by the walk, so its predecessor leaves
with ``last`` = 0.
A later request that reaches the append stage in the cycle after the pick
meets the walk as the race of review row DR-2: it becomes a head at once,
and the walk of its predecessor does not see it, so that predecessor
leaves with ``last`` = 1 and the later request leaves after it with its
own completion. A request that arrives later still appends to an empty
flow.

The window follows from the allocation pipeline. With the pick in cycle
p, a request reaches the append stage in its slice's cycle 2 (section
5.1), two cycles after its allocation reaches the slice pins, and that is
three cycles after dispatch accepts it (section 6.2), which is one cycle
after its transfer at ``wr_valid`` and ``wr_ready`` when no credit is
short. The table below gives the outcome by the cycle of the later
request's transfer at the work request port.

======================================  ==========================================
Transfer of the later request           Completion of its predecessor
======================================  ==========================================
cycle p-6 or earlier, no wait           ``last`` = 0
cycles p-5 to p (six cycles)            ``last`` = 1, and the later request
                                        follows with its own completion
after the pick                          ``last`` = 1, and the later request
                                        follows with its own completion
======================================  ==========================================

A request that waits in the work request skid buffer for an entry or
translation credit reaches its slice later by the length of the wait, so
the window grows by that wait. At the slice pins the rule is exact: with
``rel_valid`` and ``rel_error`` high in cycle r (r = p+2), ``last`` is 1
exactly when every allocation of the flow presented at ``alloc_valid`` in
cycle r-4 or earlier has been released by cycle r. The testbench checks
``last`` at the ports in every run: a completion with ``last`` = 0 must have
a later request of its QP already accepted, and one with ``last`` = 1 must
have none whose translation request left by six cycles after the head's
response. The exact rule at the slice pins is checked by a watch bound to
the slices in the runs of ``make sim``. The sign-off command's bench runs
leave it out, because that command refuses a bench that reaches inside the
design.

At the ports the pick cannot be seen. For the faulted head of a flow,
whose response is transferred at ``xlt_rsp_valid`` and ``xlt_rsp_ready`` in
cycle x, the earliest pick is cycle x+4 (section 7). Without contention, a
later request transferred in cycle x-2 or earlier gives it ``last`` = 0, and
one transferred in cycles x-1 to x+4 gives it ``last`` = 1 and follows.

``last`` = 1 therefore says only that no later request of the QP had
reached its slice. It says nothing of a request that waits in the block's
input for a credit, or that software posted and the NIC has not yet handed
to the work request port. Software still counts the completions of the
requests that it posted, as in revision A0, and ``last`` confirms that the
count is complete. A clear written before the count is complete can be
applied while a request of the QP is still on its way, and that request
then leaves as a DMA read request behind the error completions of its QP
(review row R8-3). The integration notes give the sequence.

14.2 Where the change lands
---------------------------

The change reuses nets that the routed levels already carry. It adds no
pin, no clock cell and no macro, and changes no register's clock.

=========  =========================  ==================================================
Level      Place                      Change
=========  =========================  ==================================================
slice      release register           ``rel_addr[0]`` loads the walk's empty case
                                      (``walk_empty``) in place of address bit 0 when
                                      the release is an error release
top        release arbiter            error record bit 28 is the winning head's
                                      ``rel_addr[0]``
top        error queue                bit 28 of each of the 8 entries loads the error
                                      record's bit 28 in place of a tie to 0
top        ring node                  ``ID`` reply data bits 0 and 1
=========  =========================  ==================================================

An error completion carries no address, since a faulted request has none
and a flushed one is not sent to memory, so ``rel_addr`` is free in an
error release and the slice pins stay as they are. A DMA release carries
its address bit unchanged, because the multiplexer selects the empty case
only with ``rel_error``. The release register is the one that already
loads in the walk cycle, from the clock gate enabled by the pick, so the
slice takes no new flip-flop. In the top the error record's bit 28 is the
same net as the DMA record's bit 0, since both take the winning head's
address bit.

The architecture plan expected the error queue's and the error output
buffer's new bit to need new registers on the ungated clock, taken from
spare flip-flops and held by multiplexers. A0's routed top already holds
them. Synthesis keeps registers whose input is constant, so bit 28 of
each error queue entry and of both entries of the error output buffer is
a register behind its entry's clock gate, with D tied to 0, and the
queue's read multiplexer and the buffer's path to ``err_data[28]`` are
built. A1 therefore only moves the D pins of the eight queue registers
from their tie cells to the error record's bit 28 (review row R8-1).
Separate bits on the ungated clock would have removed nine of the level's
registers, which a metal-only change cannot do.

``ID`` is constant logic of the ring node's reply multiplexer, so A1
changes the two gates that give bits 0 and 1 of a read of address 0x00.

14.3 Spares, timing and layers
------------------------------

The change takes no spare flip-flop at either level. In the slice it is a
two-input multiplexer of spare gates in front of ``rel_addr[0]``. In the top
the eight queue registers need no gate, only a net from the DMA record's
bit 0, and the ``ID`` bits take a few gates in front of the ring node's
reply registers. Section 14.5 lists the spares used by type and island as
built.

Every new path starts and ends at a register of one clock in one level.
The slice's new path runs from ``picked_entry_q`` through the linked-bit
lookup and the new multiplexer into ``rel_addr[0]``, beside the existing
path from the descriptor read. The top's new paths run from the release
buffers' heads through the arbiter's record multiplexer to the queue
registers, about 60 um east of the DMA output buffer that the net already
feeds. The shortest new path is the slice's select from
``picked_error_q`` through two spare gates into ``rel_addr[0]``. The stage
times hold at FF on every changed endpoint and puts an island buffer in as
delay where one is short (review row R7-2).

The stage routes new wires on the layers below the top two (M2 to M4 in
the slice, M2 to M5 in the top). A net that gains or loses a pin keeps
its wires on the top two layers, and a source net is tapped, among the
nets that carry its value, at a copy whose driver keeps its setup slack,
without wires on those layers and nearest to its load (section 13.5,
review row R7-4). The frozen check of each A1 level holds the
top two routing layers and their vias against A0's final layout, in
addition to the base layers, the clock tree, the pins and the outline.
Section 14.5 gives the layers that the change touched as built.

14.4 Verification
-----------------

A1's RTL is A0's with changed copies of the files that the change
touches (``rtl/a1``: the package, the slice and its release register, and
the release arbiter), and A0's files stay as frozen. The testbench models
both revisions, chosen per level by the run argument ``+revision=a1``,
which the design descriptions of the A1 levels set. Every check of A0
stands in both revisions. A1 adds the checks of ``last`` of section 14.1
in both directions, the check of ``ID`` and a directed test
of the software sequence (``+test=last_clear``). The A1 runs fail on A0's
RTL, since bit 28 stays zero and ``ID`` reads 0x524F_4201 there. Equivalence is proved
between each A1 level's final netlist and the synthesis of A1's RTL, and
the sign-off command runs the testbench on both.

14.5 Built revision
-------------------

A1's levels are compared with A0's below, from the sign-off command in
run R27 (A0: run R22). Power and drop rest on the register files'
typical-only view and are estimates. Setup is at SS and hold at FF.

=================================  ======================  ======================
Figure                             Slice, A0 / A1          Top, A0 / A1
=================================  ======================  ======================
setup                              +99.8 / +99.7 ps        +139.3 / +131.8 ps
hold                               +11.7 / +11.7 ps        +9.0 / +9.0 ps
standard cells                     17,758 / 17,758         26,619 / 26,619
spares used, of which flip-flops   0 / 6, 0                0 / 33, 0
spares free                        280 / 274               420 / 387
cell area                          2,402 / 2,402 um2       4,733 / 4,733 um2
layers changed                     --  / V1 to M4          --  / V1 to M5
top two routing layers and vias    --  / unchanged         --  / unchanged
power at TT                        46.76 / 46.76 mW        207.1 / 207.2 mW
drop, VDD / VSS                    0.87 / 0.88% both       1.34 / 1.36% both
=================================  ======================  ======================

Flat timing of A1 (own check) gives setup +90.1 ps and hold +9.5 ps, as
A0 does. The slice's worst path is A0's (``picked_entry_q`` to
``u_entry_state.head``), and ``rel_addr[0]``'s new path keeps 169 ps of
setup. The top's worst path moved to the DMA record path through the
net that now also feeds the eight queue registers, 7.5 ps below A0's
worst path. The slice's change took 6 spare gates from three islands next
to the release register, and the top's change 27 gates for the ``ID``
bits from four islands at the west end of the spine and two beside slice
0, and 6 island BUFx4 for slew. No spare flip-flop and no hold delay were
needed. The change's figures per layer and per island are in run R26.

Release 1.5 builds A1's levels with the stage's third version (section
15.3), which keeps new wires at the clock nets' own spacing and takes slew
buffers by the driver. The slice's change is the same six gates on other
wires. The top's change is the same 27 gates, with 2 island BUFx2 and 4
BUFx4 for slew, and the DMA record's path keeps +120.2 ps at the stage
(+116.8 ps in release 1.4). The figures of both levels are those of run
R30 (section 15.6).

15. Revision A1 on the ECO revision and the grade
=================================================

Release 1.4 made revision A1 on the base levels only, so the ECO revision
and the 1 GHz grade still carry A0's function. The ECO revision is the one
that ships if the chip owner approves the moved translation unit, and the
grade serves the faster NIC part. Each gets A1 by metal masks on its own
routed levels for release 1.5, with the change of sections 14.1 to 14.3
and the metal-only stage of section 13.5.

Sections 15.1 to 15.5 are the plan and were written before any of these
layouts was changed. The figures of section 15.4 are derived from the
routed levels of run R22, from the base's change in run R26 and from the
kit's Liberty at SS. None of them was timed on a layout of the new levels.

15.1 Levels
-----------

Each new level is built by the metal-only stage from a routed level of the
same build. The ECO revision keeps the base slice (``rob_slice_eco`` is
``rob_slice`` unchanged), so its A1 top holds the base's A1 slice. The
eleven levels are listed below with the level that each starts from, the
slice that each top holds and the function that each carries.

======================  =======================================  ======================  ========
Level                   Built from                               Slice held              Function
======================  =======================================  ======================  ========
``rob_slice``           RTL, release flow at 1.176 ns            --                      A0
``rob_top``             RTL, release flow at 1.176 ns            ``rob_slice``           A0
``rob_slice_eco``       ``rob_slice``, unchanged                 --                      A0
``rob_top_eco``         ECO script on the routed ``rob_top``     ``rob_slice_eco``       A0
``rob_slice_g1000``     RTL, release flow at 1.0 ns              --                      A0
``rob_top_g1000``       RTL, release flow at 1.0 ns              ``rob_slice_g1000``     A0
``rob_slice_a1``        stage on the routed ``rob_slice``        --                      A1
                        (``build/rob_slice``)
``rob_top_a1``          stage on the routed ``rob_top``          ``rob_slice_a1``        A1
                        (``build/rob_top``)
``rob_top_eco_a1``      stage on the routed ``rob_top_eco``      ``rob_slice_a1``        A1
                        (``build/rob_top_eco/final.def``)
``rob_slice_g1000_a1``  stage on the routed ``rob_slice_g1000``  --                      A1
                        (``build/g1000/rob_slice``)
``rob_top_g1000_a1``    stage on the routed ``rob_top_g1000``    ``rob_slice_g1000_a1``  A1
                        (``build/g1000/rob_top``)
======================  =======================================  ======================  ========

The last three levels are new. The A0 levels and the base's A1 levels
stay built and signed off as before.

15.2 Limits, modes and sign-off
-------------------------------

A new level is signed off under the locked limits of the variant that it
starts from. The ECO revision's A1 top keeps the base top's limits, with
``clk`` at 1.176 ns, and times the functional constraints a third time in
the mode ``eco`` under the ECO revision's port budgets, as ``rob_top_eco``
does. The grade's A1 levels keep the grade's limits of section 12: ``clk``
at 1.0 ns, a static drop of 1.2% in the slice and 1.8% in the top, and
register files counted at 1.65 mW (128x64) and 0.95 mW (64x64). The
sign-off configurations are listed below.

===================================  ========================================  =================  =================================
Configuration                        Limits                                    Modes              Frozen start
===================================  ========================================  =================  =================================
``signoff/rob_top_eco_a1.toml``      ``signoff/rob_top.limits.toml``           func, shift, eco   ``build/rob_top_eco/final.def``
``signoff/rob_slice_g1000_a1.toml``  ``signoff/rob_slice_g1000.limits.toml``   func, shift        ``build/g1000/rob_slice/final.def``
``signoff/rob_top_g1000_a1.toml``    ``signoff/rob_top_g1000.limits.toml``     func, shift        ``build/g1000/rob_top/final.def``
===================================  ========================================  =================  =================================

Each configuration is frozen against the final layout of its own variant,
not against the base's. Its frozen check keeps ``base_layers``,
``clock_tree``, ``pins`` and ``outline``, and holds the top two routing
layers and their vias: M5, M6, V4 and V5 in the slice, and M6, M7, V5 and
V6 in the top. Each top reads the views of the A1 slice that it holds.

The port budgets of the mode ``eco`` are those of the ECO revision's
sign-off configuration, as shares of the period, and are listed below
beside those of ``func``.

==========================================  ========  ========
Ports                                       ``func``  ``eco``
==========================================  ========  ========
translation (``xlt_req_*``, ``xlt_rsp_*``)  40%       52%
DMA read requests (``dma_*``)               40%       50%
work requests (``wr_*``)                    45%       45%
error completions (``err_*``)               45%       45%
register ring (of ``ring_clk``)             50%       50%
scan (``scan_in``, ``scan_out``)            10%       10%
==========================================  ========  ========

15.3 Inputs of the metal-only stage
-----------------------------------

One metal-only stage serves every variant. Its scripts are those of
section 13.5, no variant keeps a copy of them, and a variant differs only
in the inputs listed below. Built files are given below ``build/``, and
LEVEL stands for ``rob_slice`` or ``rob_top``.

=================================  ==============================================  ===========================================
Input                              ``rob_top_eco_a1``                              ``rob_slice_g1000_a1``, ``rob_top_g1000_a1``
=================================  ==============================================  ===========================================
routed level's folder              ``rob_top_eco``                                 ``g1000/LEVEL``
spare map (``spares_used.txt``)    empty, since no change was made before          empty, since no change was made before
constraints                        ``constraints/rob_top_eco.sdc``                 ``constraints/LEVEL_g1000.sdc``
synthesized netlist                ``rob_top/synth/rob_top.v``                     ``g1000/LEVEL/synth/LEVEL.v``
final timing report                ``rob_top_eco/reports/eco_final_corners.rpt``   ``g1000/LEVEL/reports/6_final_corners.rpt``
locked limits                      ``signoff/rob_top.limits.toml``                 ``signoff/LEVEL_g1000.limits.toml``
synthesis constraints of A1's RTL  ``constraints/rob_top.func.sdc``                ``constraints/LEVEL_g1000.func.sdc``
slice views (top only)             ``rob_slice_a1``                                ``g1000/rob_slice_a1``
=================================  ==============================================  ===========================================

The stage copies these into the change's folder as in section 13.5. A
routed level that no change has used has no spare map, and the stage
starts from an empty one. Before any change is made,
``scripts/metal_inputs.py`` checks that the routed layout holds the level,
that it holds spares and that every spare in the map stands in it, and
reads the functional period of ``clk`` from the limits, which must give
exactly one. The stage's slack step (``metal_slack``) then stops unless the
constraints time ``clk`` at that period within 0.5 ps, so that a change
cannot be judged at the period of another variant.

The ECO revision's netlist is the base top's synthesis (section 11), so
the A1 RTL of its top is synthesized under the base top's synthesis
constraints. That synthesis is the one of ``rob_top_a1``. In the stage's
cone comparison (section 13.5, step 2) the base top's synthesized netlist
stands as the ECO top's own synthesis. The grade's A1 RTL is synthesized
under the grade's constraints.

15.4 Timing
-----------

15.4.1 ECO revision's top
.........................

The ECO revision's top is the base top with 100 instances changed on the
translation paths (run R25). Compared by name, none of them is a spare
that the base's change used or a cell whose output it taps (R25's list of
changed instances against the change of R26). The ECO top's change is
therefore planned as the base top's (section 14.3), on the same islands.
The DMA record's address bit 0 net that the change taps is driven by an
RVT INVx3 in both tops. The branch of 62 um to the queue registers raises
its load from 1.5 to 24.0 fF and its slew from 14 to 128 ps, so the DMA
record's path falls from +179.9 to +120.2 ps at the stage in the base and
from +180.4 to +120.5 ps in the ECO top (run R30). The ECO top's worst path is ``xlt_req_ready`` into the request
buffer's head gate, at +30.2 ps in sign-off (R27), and flat timing of the
ECO revision keeps +39.4 ps (R25). Neither path is on the change. The
change moves no port path, so the budgets of the mode ``eco`` do not act
on it.

15.4.2 Grade slice
..................

The grade's slice keeps +41.6 ps of setup at SS in sign-off (R22, section
13.6). The stage times with the flow's timer and starts from the flow's
final report of the routed slice
(``build/g1000/rob_slice/reports/6_final_corners.rpt``), whose first line
gives 29.7 ps, from ``u_entry_state.responded[98]`` to
``u_credits.error_count[0]``. The change is therefore planned against
29.7 ps and signed off against the sign-off command's figure.

The walk's empty case (``walk_empty``, section 14.1) is the complement of
the picked entry's linked bit, looked up from ``picked_entry_q`` in the
walk cycle. The same lookup sets the successor's head bit, and
``walk_empty`` clears the flow's busy bit, so every net that carries the
value lies on the chain walk's loop of section 5.4. A1 carries it to the
release register as ``rel_addr[0]`` of an error release (section 14.2).
In the base the stage tapped a buffered copy of the value (a ``BUFx3``
that clears 16 of the flows' busy bits) and built the register's next
state from six spare gates (R26). Two NAND2 and an AOI21 select the
descriptor's address bit 0 by bank, an inverter takes ``picked_error_q``,
and an AOI21 and an inverter join the empty case. The islands hold RVT
cells only (section 13.1).

The figures that bound the change at SS are derived below. Cell figures
come from the kit's Liberty at SS (0.63 V, 100 C), at 40 ps of input slew
and 2 fF of load for a gate and 6 to 9.5 fF for a driver. Wire capacitance
is the kit's 0.154 to 0.189 fF/um on M2 to M4.

==================================================  ===========================  ==========================
Figure                                              Value                        Source
==================================================  ===========================  ==========================
grade slice setup at SS, sign-off                   +41.6 ps                     R22
grade slice setup at SS, flow's final report        29.7 ps                      flow's final report
input load of a spare gate (NAND2x1, NOR2x1,        0.92, 0.94 to 0.96,          Liberty
AOI21x1, INVx1)                                     0.89 to 1.07, 0.58 fF
the kit's smallest NAND2 (NAND2xp33), which the     0.32 fF                      Liberty
islands do not hold
branch of 5 to 14 um on M2 to M4                    0.8 to 2.7 fF                derived
load added to the tapped net                        1.4 to 3.7 fF                derived
delay per fF of an RVT driver (BUFx3 to AND2x6,     1.2 to 2.0, 2.9, 5.6 ps/fF   Liberty
BUFx2, INVx1)
cost on the loop paths through that driver          2 to 7, 4 to 11, 8 to 21 ps  derived
copies of the empty case at 1,176 ps in the base    +120.1 to +167.4 ps          R26
the same copies at 1,000 ps on the base's cells     -55.9 to -8.6 ps             derived
one RVT spare stage (NAND2x1, AOI21x1, INVx1)       28.8 to 30.8 ps              Liberty
SLVT delay against RVT                              0.60 to 0.65                 Liberty
empty case to ``rel_addr[0]``, two stages           58 ps RVT, 36 ps SLVT        derived
descriptor bit 0 to ``rel_addr[0]``, four stages    119 ps RVT, 72 ps SLVT       derived
new endpoint at 1,176 ps in the base                +169.0 ps                    R26
the same endpoint at 1,000 ps on the base's cells   -7.0 ps                      derived
register files' clock lead at SS, base and grade    96.0 and 132.3 ps            flow's final reports
island buffer delay (BUFx2, BUFx4)                  40 and 48 ps                 Liberty
==================================================  ===========================  ==========================

A spare gate's load costs the loop paths through its driver 2 to 7 ps on
a driver of the base's strength (a ``BUFx3`` or larger). An x2 driver
costs up to 11 ps and an x1 inverter up to 21 ps, about 70% of the
29.7 ps. The stage's copy rule (section 13.5) asks for 200 ps of slack
at a copy's driver. No copy of the empty case had that in the base even at
1,176 ps, so at the grade the stage takes the copy with the most slack.

These figures leave out the branch's slew at the driver's other loads.
Timed on the built slice (run R30), the tapped copy of the empty case, a
``BUFx3`` (``rebuffer773``), gained 2.9 fF, and the walk's paths through it
fell from +131.8 to +120.7 ps, 4.1 ps of it in the next gate from the
buffer's slew. The bank select copy, an ``INVx1`` (``rebuffer2131``), took a
23 um branch and its paths fell from +421.9 to +361.2 ps. Every tapped
driver kept more than 100 ps, and the slice's worst path stays at 29.6 ps
in the flow's report (+41.4 ps in sign-off).

The new path cannot be made faster by the stage. On the base's cells it
would keep -7.0 ps at 1,000 ps, so at the grade it closes only through
what the grade's synthesis and repair gained on the lookup. The built
grade slice gives the copies of the empty case +109.9 to +131.8 ps and
the new path +156.4 ps (run R30), since the grade's paths are not the
base's, and these figures replace the derived ones. Its
descriptor part also gains the register files' larger clock lead, 36.3 ps
more than the base's at SS. Its RVT spares cost 22 ps against SLVT on the
two stages of the empty case and 47 ps on the four of the descriptor bit.
The descriptor part rests on the register files' typical-only view and is
an estimate.

Where the slice's setup at SS misses, the path report gives the cause (the
load on the loop, the distance to the island or the RVT delay), and the
stage may use the fixes below, in this order. Each keeps to the metal-only
rules. No cell is added, moved, resized or given another threshold, and
the held layers do not change.

=====  ==============================  ==============================================================
Order  Fix                             Effect
=====  ==============================  ==============================================================
1      another net of the same value   A copy of the empty case, or of its complement, with a stronger
                                       driver or more slack is tapped, preferably one that clears
                                       busy bits and feeds no head bit.
2      another island                  An island nearer the tapped net shortens the branch that the
                                       loop drives (0.15 to 0.19 fF/um), and the longer wire moves to
                                       the new net, which the loop does not drive.
3      an island buffer as isolation   A ``BUFx2`` or ``BUFx4`` on a short stub of the tapped net
                                       gives the loop 0.51 fF and the stub (about 0.9 fF) in place of
                                       a gate and its branch (1.4 to 3.7 fF). The new path pays 40 to
                                       48 ps for it.
=====  ==============================  ==============================================================

If none of them closes, the level is not signed off, and its miss is
listed as pending with its figure.

Hold at FF does not depend on the period. The new endpoint kept +59.9 ps
at FF in the base (R26), far above the stage's margin of 10 ps, and the
grade's faster cells upstream of the spares can take only part of it. The
stage adds a hold delay only where the endpoint keeps 60 ps of setup,
which it is not expected to keep at 1,000 ps, so no hold delay is planned
in the slice.

15.4.3 Grade top
................

In the top the change hangs the eight error queue registers on the DMA
record's address bit 0 net, about 60 um east of the DMA output buffer
(section 14.3). In the base the DMA record's path fell from +179.9 to
+120.2 ps (section 15.4.1), and the new endpoints kept +127.0 to
+134.7 ps at 1,176 ps (R26). On the same cells at 1,000 ps the endpoints
would keep -49.0 to -41.3 ps. The built grade top gives them +96.0 to
+101.6 ps, and its DMA record's path falls from +117.1 to +83.8 ps (run
R30), so the path is not the level's worst, which stays at 57.6 ps in the
flow's report (+75.4 ps in sign-off). The ``ID`` gates are on
``ring_clk``, whose period is 5 ns in both builds.

The hold case of the grade lies in the top. Its last hold repair kept
15 ps for flat timing (section 13.6), its flow's final report gives
15.1 ps at FF and flat timing gives +7.0 ps (R22). Its worst hold path
is a scan link beside the change (``u_err_queue.entry_q[209]`` to the
scan input of ``u_err_buffer.tail_data_q[10]``), which the change does
not rewire, since it moves only D pins. A metal-only change adds load and
wire to the nets that it taps, which only lengthens the paths through
them, as long as no new wire runs beside a clock wire. The first build of
the grade's A1 top had a new wire beside a gated clock branch of the
sequencer, which delayed that branch by 7 ps at FF and took the level's
hold from 15.1 to 11.8 ps on a scan link. The stage now keeps new wires
at the clock nets' own spacing (section 13.5, step 6), and the level's
hold stays at 15.1 ps. The nets that lose a load are tie nets and the old input net of a
changed register, which keeps its wires (section 13.5), so an existing
hold path can shorten by one pin's load at most. The new branch on the
DMA record's address bit 0 net ends at the queue registers, which kept
+102.0 to +108.1 ps at FF in the base, and the ``ID`` registers kept
+64.7 and +144.2 ps (R26). In the grade top the DMA record's net gains
hold: its existing endpoints rise from +56.6 to +73.7 ps and from +71.7
to +91.8 ps at FF, and the queue registers keep +85.4 to +88.1 ps (run
R30). A1 on the base needed no hold buffer at either level. The grade's
own synthesis of the ring node gives the ``ID`` change other nets and
wires, and the grade top took 12 island buffers for slew (5 BUFx2 and 7
BUFx4), against 2 BUFx2 and 4 BUFx4 in the base and ECO tops. The stage
pads only endpoints below 10 ps, so an endpoint between 10 and 15 ps
would stay below the grade's margin, and flat timing of the grade's A1
levels is the check for that case.

15.5 Verification
-----------------

Each new level is verified as the base's A1 levels are (section 14.4),
against its own variant. The checks are listed below.

======================================  ================================================================
Check                                   Scope
======================================  ================================================================
equivalence                             final netlist against the synthesis of A1's RTL under the
                                        variant's synthesis constraints (the base top's for the ECO top,
                                        the grade's for the grade)
frozen check                            against the final layout of the variant's routed level
testbench                               the A1 runs with ``+revision=a1`` that
                                        ``designs/rob_slice_a1.json`` and ``designs/rob_top_a1.json``
                                        list, and that the grade's A1 design descriptions repeat at
                                        1.0 ns, on the RTL and the final netlists
flat timing                             the ECO A1 top with ``rob_slice_a1`` in ``func``, ``shift`` and
                                        ``eco`` (budgets of 52% and 50%), and the grade's A1 levels
                                        together at 1.0 ns
scan shift simulation                   every chain of the final netlists, with the used spares in place
four-state run                          no control output unknown after reset
targets                                 the project's target check on the final layouts
spare report                            spares used and free by kind and island, and the islands' mix
hand-off constraints                    the hand-off constraints timed against the level's constraints
======================================  ================================================================

15.6 Built revision
-------------------

The three new levels are compared with the levels that they start from
below, from the stage's reports of run R30. Setup is at SS and hold at FF
in the flow's timer, and the largest loss is that of a driver of a net
that the change loads, on ``clk``. On the extracted layouts the sign-off
command gives setup and hold of +30.0 / +9.0 ps for ``rob_top_eco_a1``,
+41.4 / +12.1 ps for ``rob_slice_g1000_a1`` and +75.4 / +13.5 ps for
``rob_top_g1000_a1`` (run R30, and the release run R31 under the release
bars). A0 against A1 at each level and flat is in the run record of R30
and R31, section 5.

======================  ==================  ==================  ============  ============  =====================================
Level                   Setup at SS,        Hold at FF,         Spares used   Nets changed  Largest loss at a tapped driver
                        before / after      before / after
======================  ==================  ==================  ============  ============  =====================================
``rob_top_eco_a1``      35.3 / 35.3 ps      9.5 / 9.5 ps        33            79            DMA record bit 0, +180.4 to +120.5 ps
``rob_slice_g1000_a1``  29.7 / 29.6 ps      12.1 / 12.1 ps      6             19            bank select, +399.5 to +286.0 ps
``rob_top_g1000_a1``    57.6 / 57.6 ps      15.1 / 15.1 ps      34            80            DMA record bit 0, +117.1 to +83.8 ps
======================  ==================  ==================  ============  ============  =====================================

The first build of the grade top missed the slew limit at six pins and
lost 3.3 ps of hold next to a clock wire. With the stage's fixes of run
R30 (section 13.5, steps 6 and 7) every change met timing, and none of
the fixes of section 15.4.2 was needed. The grade slice's six
RVT spare gates close at 1.0 ns with more than 100 ps at every tapped
driver, so the islands' RVT gates served this change. A change near the
slice's registers with less slack (review row R7-1) is not covered by
that.

16. Revision B0
===============

Revision B0 is the first full-mask revision after A0. It keeps A1's
function, outline, pins, clocks, modes and port names, and lowers the
power that the power breakdown of run R29 found on cycles in which
nothing happens: the register files' clock pins, which every port
receives on every cycle, and the slices' 256-bit state vectors, which run
on the free-running clock. Metal masks can reach neither (R29, section
7), so B0 changes the RTL and goes through the whole flow again.

16.1 Function and levels
------------------------

B0's function is A1's (section 14.1): error completion bit 28 carries
``last``, and ``ID`` reads 0x524F_4202, since ``ID`` names the function
that software sees. The testbench's A1 runs (``+revision=a1``) therefore
hold B0, and no test, workload or check of the bench changes.

=====================  ========================================================  ===========================
Level                  Built from                                                Limits
=====================  ========================================================  ===========================
``rob_slice_b0``       B0's RTL through the whole flow (``make REV=b0``), under  the base's, with power at
                       ``build/b0``, on the base's floorplan and outline         most 18.5 mW
``rob_top_b0``         B0's RTL with four ``rob_slice_b0``, likewise             the base's, with power at
                                                                                 most 88.0 mW for the block
``rob_top_b0_eco``     the ECO script of section 11 on the routed                ``rob_top_b0``'s, and the
                       ``rob_top_b0``, holding ``rob_slice_b0``                  ECO's mode ``eco``
=====================  ========================================================  ===========================

The grade g1000 is not built for B0. A0's and A1's RTL, scripts and levels
stay as released: B0's RTL is a set of copies in ``rtl/b0`` that stand in
for A1's files of the same name, and every flow script keeps A0's steps
unchanged where B0's netlist does not differ (the revision's own steps are
named below).

16.2 RTL changes
----------------

Each change and the line that asks for it are listed below.

==========================================  ===========================================================  ==========================================
Change                                      Files                                                        Asked for by
==========================================  ===========================================================  ==========================================
a clock gate on each register file's        ``rob_rf_128x64.sv``, ``rob_rf_64x64.sv`` (new input         R29 section 7, first lever: 118.2 mW of
``rclk``, enabled by the read enable, and   ``scan_en``); ``rob_slice.sv`` and ``rob_sequencer.sv``       idle register-file clock (estimate)
one on ``wclk``, enabled by the write       wire ``scan_en`` to them
enable, on all 30 macros
enables and one clock gate per group of     ``rob_slice_entry_state.sv``, ``rob_slice_flow_state.sv``    R29 section 7, second lever: 2,304
eight entries or flows for the entry and    (new input ``scan_en``)                                      flip-flops on the free-running clock,
flow vectors                                                                                             2.365 mW a slice
enables and gates for the top's ungated     ``rob_error_queue.sv``, ``rob_event_counters.sv``,           R29 section 7, smaller levers: 559
flip-flops whose D rarely changes           ``rob_ring_node.sv``, ``rob_release_arbiter.sv``,            ungated top flip-flops whose D never
                                            ``rob_top.sv``                                               toggled, 0.39 mW
``ID``'s revision byte from one tie cell    ``rob_revision_tie.sv`` (new wrapper), ``rob_ring_node.sv``  section 15, note on the next full-mask
per bit beside the ring node                                                                             revision: A1 spent 27 spare gates on
                                                                                                         two bits of ``ID``
==========================================  ===========================================================  ==========================================

Every gate is an instance of ``rob_clock_gate`` in the RTL, with the scan
enable as its test enable, and synthesis still infers none. A gate's
enable is a function of flip-flops and of the register files' read data
only through short decodes; where a port's own enable would reach the
gate too late, the rule is to compute it from state a cycle earlier, and
no enable path is excepted from timing.

16.3 Register-file port gates
-----------------------------

Each register file's two clock pins hang on the early branch of section
3.3 through their gates: the branch's pin buffer drives the register
file's two gates' clock inputs, and each gate drives one clock pin of
25 fF. The RTL's gate, ICGx1, would take about 195 ps at SS into that pin
with about 385 ps of slew (review row R10-1), so the tree stage sizes
these gates: it tries each size, smallest first, and keeps the first whose
worst slew at the register files' pins keeps the 60 ps clock slew limit.
The flow takes the gates off the clock before the tree is built, as it
takes the pins off in A0, and then sizes each pin buffer by the lead
measured at the register file's pins, through the gate. A gate's clock
input is then ahead of the flip-flops by the register file's lead plus
the gate's delay, and the enable must meet the gate's setup against that
edge. The budget of an enable launched by a flip-flop of the tree is

  T - U - (lead + gate delay) - gate setup,

with T = 1,176 ps and U = 35 ps at SS. Release 1.5's slice leads by
96.0 ps at SS and 45.3 ps at FF, and its top by 58.7 and 44.9 ps. A sized
gate into one pin takes about 30 to 40 ps at SS, and the larger gates'
setup is some 115 to 120 ps at SS, so an enable has about 900 ps at SS in
the slice. At FF the gate's hold is met by the same skew, since the enable
is launched after the gate's clock edge, by the lead and the gate's delay;
the gate's hold is checked with 8 ps of uncertainty like any other. The
built gates and their enables' slack stand in section 16.9.

Every port's gate takes the port's own enable, listed below. The latest
of them in release 1.5's slice is the low banks' write enable, 845 ps from
its launching clock pin at SS, then the banks' read enable, 837 ps, which
waits for bit 7 of the pick's entry at the end of the find-first (review
row R10-2). Where one misses, the gate takes a wider enable and the
register file keeps its own exact one: the response's valid and entry
bit 7 for a descriptor write, and the OR of the bank's ``ready`` bits for
a read, since bit 7 of this cycle's pick cannot be had a cycle earlier.

==========================  ======  ========  =====================================================  ==================================
Register file               Count   Port      Enable of the gate                                     Source and depth
==========================  ======  ========  =====================================================  ==================================
tail table                  1 a     read,     ``alloc_valid_q``                                      slice input register
                            slice   write
next pointers               1 a     read      ``pick_valid`` = any eligible entry                    OR of 256 ``eligible`` bits,
                            slice                                                                    on the chain walk's loop (16.5)
                                    write     ``link_valid`` = ``append_valid_q`` and the flow's     256-way multiplexer of ``busy``
                                              ``busy`` bit
descriptor low, bank b      2 a     read      ``pick_valid`` and bit 7 of ``pick_entry`` = b         find-first index, the latest
                            slice                                                                    enable
                                    write     response accepted, not faulted, bit 7 of the           256-way multiplexers of
                                              response's entry = b                                   ``allocated`` and ``responded``
descriptor high, bank b     2 a     read      as the low bank                                        find-first index
                            slice
                                    write     ``alloc_valid_q`` and bit 7 of the free entry = b      registers
entry table                 1 a     read      ``pick_valid``                                         as the next pointers
                            slice
                                    write     ``alloc_valid_q``                                      register
sequence numbers            2, top  read      request accepted and bit 9 of its QP                   dispatch handshake
                                    write     initialization, or the read stage's valid and bit 9    registers
                                              of its QP
==========================  ======  ========  =====================================================  ==================================

In the macros' model a read port that is not enabled holds its read data
and a write port that is not enabled writes nothing, so a gate that passes
every enabled edge keeps the function. A gate whose enable is the port's
own enable passes exactly the enabled edges.

16.4 Slice state vectors
------------------------

The 256 entries form 32 groups of eight (entry bits [7:3]), and so do the
256 flows. One gate per group clocks the group's bits of the vectors
below. The registers keep A1's next-state expressions, and each gate opens
on every cycle in which one of its bits can change.

===============================  =========================  ====================================================
Vector                           Gate                       Group's enable: OR of
===============================  =========================  ====================================================
``allocated``, ``responded``,    one per group of eight     reset; allocation of an entry of the group; retire
``faulted``, ``linked``,                                    of one (OR of the registered one-hot pick's eight
``to_error``, the first age      entries, 32 a slice        bits); a response to one; a link of one (the old
mark (section 5.3)                                          tail); an append of one; and any walk step that
                                                            marks an error or a step of bit 14 of ``now_age``,
                                                            either of which opens every group
the second age mark              one for all entries        a step of bit 14 of ``now_age``
``busy``, ``in_error``           one per group of eight     reset; an append, an empty mark, an error mark or a
                                 flows, 32 a slice          clear of a flow of the group
===============================  =========================  ====================================================

The walk's error mark opens every group because the walk's entry comes
from the next pointers' read data, on the chain walk's loop; decoding it
for a gate would lengthen the slice's critical path, and error walks are
rare. Two vectors stay on the free-running clock:

* ``head``: its set term from the walk (``walk_select``) is decoded from
  the next pointers' read data, and the path from ``picked_entry_q``
  through the walk to ``head`` is the slice's worst (+99.8 ps at SS in
  release 1.5's sign-off of ``rob_slice``).
* the pick's one-hot select (``picked_select``): it is the find-first's
  decoded result, loaded every cycle, and any enable would be the
  find-first's own output.

The gated registers are 2,328 flip-flops of a slice's 3,491 (66.7%), in
66 gates, and the slice's gated share rises from 5.5% (R29) to about 67%.
The records of DMA read requests in flight (section 5.7) and the input
register of ``rel_sent`` stay on the free-running clock.

16.5 Paths on the chain walk's loop
-----------------------------------

The next pointers' read gate takes ``pick_valid``, whose OR over
``eligible`` is a side branch of the pick: it adds one gate load to the
net and no stage to the find-first's index, which sets the pointers' read
address. The descriptor banks' read gates take bit 7 of that index, the
same bit that already selects the bank's read enable in A1, so their
enable arrives with the read address; the gate's clock input leads the
register file's pin by the gate's delay, and that and the gate's setup
are what the enable loses against A1's read enable. Both are read in each
stage's gate enable report (``*_gates.rpt``) before detailed routing; if
the banks' read enable misses, the banks' gates take the wider enable of
section 16.3.

16.6 Top
--------

The top's gates are added to the flip-flops that R29 found ungated and
quiet: the error queue, the event counters, the ring node's registers and
the release arbiter. The rule is section 16.4's: a gate opens on the reset
of its registers, where they have one, and on every term that can change
one of its bits (review row R10-3). The gates are listed below.

=======================  =====  ==========  ==========================================================
Unit                     Gates  Flip-flops  Enable
=======================  =====  ==========  ==========================================================
error queue, pointers    1      --          reset, push or pop
and valid bits
error queue, QP field    8      94 with     reset, or a push into the entry
of each entry                   the above
event counters           3      150         reset, a pulse of the counter, or the cycle after one, in
                                            which the counter's high half takes the carry (a new
                                            flip-flop per counter holds that)
ring node, on            3      119         handshake: request low, or the synchronized acknowledge
``ring_clk``                                high; pending clear: reset, a clear taken or done; counter
                                            copies: the core not ready (which clears them), or
                                            request and acknowledge both high
release arbiter          1      4           reset, an error completion at the port, or a credit
                                            still high
total                    16     367
=======================  =====  ==========  ==========================================================

B0 adds three flip-flops, one a counter. Of R29's 559 quiet top
flip-flops the gates take 363; 86 more in these units stay on the
free-running clock because their enables would lie on the grant or on the
top's worst setup path (the upper bits of the arbiter's age keys), or on
the slices' pins a spine away (the event counters' pulse registers), and
110 lie in other units. The top's saving is therefore about 0.25 mW
rather than the 0.39 mW of section 16.8.

The error completion's ``last`` bit (section 14.2) is a field of the error
queue's entry behind the entry's gate already, so B0 needs no change
there.

``ID``'s low byte, the revision number, comes from eight tie cells of the
wrapper ``rob_revision_tie``, one a bit, instanced as
``u_ring_node.u_revision``. Synthesis keeps them (they are instantiated and
held by name), and the top's placement puts them side by side at the
middle of the ring node's cells, so that a later metal-only revision
changes ``ID`` by moving each bit's wire from one tie cell to the other
kind, with vias and wires alone.

16.7 Spare islands
------------------

B0's islands follow section 13 with two changes that review rows R7-5 and
R7-6 asked for:

* R7-5: the top's islands are no longer kept 6 um clear of the spine's
  busiest cuts, since an island's own wiring is local and the windows
  forced a change at a cut to cross it.
* R7-6: every island holds two AOI21 and two OAI21, the second of each in
  the third row in place of one of its two inverters, so an island holds
  two inverters. The spare report checks B0's islands against this mix.

16.8 Power budget
-----------------

The budget below is R29's figures less each lever, at TT on the
testbench's workload. Every figure rests on the register files'
typical-only view, which charges an idle clock edge like an access, and
on a workload that fills 24 of 256 entries and faults no response, so all
are estimates.

==============================  ===========  ==========  ==========  ====================================================
Lever                           Slice        Top's own   Block       Source
==============================  ===========  ==========  ==========  ====================================================
A1 as measured                  46.76 mW     20.10 mW    207.14 mW   R29 section 2 (A0's layouts; A1 adds 0.1 mW or less)
port gates                      -28.15       -5.62       -118.2      R29 section 5, idle clock at each port's duty
state vectors (head and         -1.44        --          -5.8        R29 section 7
select ungated)
top's ungated flip-flops        --           -0.39       -0.39       R29 section 7, smaller levers
B0, estimate                    17.17 mW     14.09 mW    82.8 mW
goal                            18.5 mW      --          88.0 mW     the B0 limits
==============================  ===========  ==========  ==========  ====================================================

The port gates' saving takes each gate as passing exactly its port's
enabled edges, at the duties of R29 section 5 (0.188 for each port of the
tail table, the entry table and descriptor bank 0, 0.003 for the next
pointers' write, none for bank 1, which this workload never reaches). With
port gates alone the block would be about 89 mW, so the goal needs both
levers. The gates' own power, about 0.5 uW each, is left out. The built
figures are given below once measured.

16.9 Built revision
-------------------

B0's three levels were built from committed files in a clean clone of
``78459ff`` and recorded by run R32, each with ``SIGNOFF PASS`` under the
B0 limits, and release 1.6's release run R33 built the same layouts
again and passed them under the release bars. Their sign-off figures against A1's (release 1.5, run R31) are
listed below. Setup is at SS and hold at FF on extracted parasitics. Power
is at TT on the testbench's workload and, with the drops, rests on the
register files' typical-only view, so it is an estimate.

=====================  ==================  ==================  ==================  ==================
Figure                 ``rob_slice_b0``    A1 slice            ``rob_top_b0``      A1 top
=====================  ==================  ==================  ==================  ==================
setup at SS            +107.1 ps           +99.7 ps            +129.5 ps           +135.0 ps
hold at FF             +12.3 ps            +11.7 ps            +7.4 ps             +9.0 ps
flat setup / hold      --                  --                  +92.5 / +8.6 ps     +90.1 / +9.5 ps
cells after synthesis  15,246              14,835              16,302              16,435
cell area              2,473.5 um2         2,402.2 um2         4,959.4 um2         4,733.3 um2
wire length            192,527 um          187,005 um          397,479 um          397,906 um
clock gates            79                  1                   99                  79
hold buffers           658                 411                 1,494               986
static drop VDD / VSS  0.30 / 0.31%        0.87 / 0.88%        0.47 / 0.47%        1.34 / 1.36%
power at TT            16.31 mW            46.76 mW            79.64 mW (block)    207.16 mW (block)
=====================  ==================  ==================  ==================  ==================

``rob_top_b0_eco`` gives +33.2 / +7.4 ps at the block (flat +35.9 /
+8.6 ps), 79.76 mW, and changes 106 of 32,921 instances (0.32%; the
sign-off's share, which counts moves from the routed database, is 0.45%)
with no clock cell and no flip-flop added.

Every gate's enable met its setup with room at every stage before
detailed routing and after it. On the final layouts the latest register-file
port enable is descriptor bank 1's low write, +149.2 ps at SS, as review
row R10-2 foresaw, and the latest state-group enable is the entry group of
entries 224 to 231, +86.7 ps, which is also the slice's worst setup path
in the sign-off (+107.1 ps, from ``rsp_entry_q``). The top's latest
enable is an error queue entry's gate, +129.5 ps. Each register file's
gate is ICGx5 (SLVT) in the slice and ICGx8DC (RVT) in the top; the
register files lead the flip-flops by 40.2 ps at FF in the slice and
43.6 ps in the top in the project's target check (target 50 +- 10 ps).

The gates lengthen the slice's tree by about 40 ps (flip-flops' mean
234 ps at SS against A1's 194 ps), which the top's tree takes up, and the
top's hold repair rises from 986 to 1,494 buffers. A reading of the hold
buffers' endpoints (section 17.8) later found the added ones on the
work-request inputs, not at the slices: the top's whole tree became later
and the write skid buffer's input paths shorter, so the earlier
attribution of the rise to the later slice clock was wrong.
B0's slice has 1,944 of its 2,773 flip-flops behind a gate (70.1%, A1
5.5%) and the top 7,124 of 7,738 (92.1%, A1 87.4%). The islands hold
300 spares in the slice and 450 in the top (1.66% and 1.58% of the
standard cells), with no standard cell farther than 13.8 and 21.2 um from
one.

The power by lever, A1's against B0's per-instance power, is listed
below from run R32's power reports (``scripts/power_breakdown.py``), with
R29's estimate. The measured saving of a lever is the fall of its class of
cells; the register files' fixed power (9.2 mW a slice, 2.8 mW in the
top) is the same in both.

==================================  ============  ============  ==========================================
Lever                               Estimate      Measured      Reason for a difference over 20%
==================================  ============  ============  ==========================================
register-file port gates, slice     28.15 mW      28.15 mW      --
register-file port gates, top       5.62 mW       5.63 mW       --
state vectors, slice (flip-flops,   1.44 mW       2.31 mW       the tree's cells behind the 64 gates switch
tree, gates and the rest)                                       only when a gate opens (clock tree 1.24 to
                                                                0.70 mW), which R29 left out, and gated
                                                                flip-flops cost less than its 0.16 share
top's quiet flip-flops              0.39 mW       0.07 mW       section 16.6: the gates take 363 of the
(the top's own cells but                                        559 quiet flip-flops; the top's other
the register files)                                             cells gain 0.19 mW of hold buffers (on
                                                                the work-request inputs, section 17.8)
                                                                and 0.22 mW of repeaters
slice                               17.17 mW      16.31 mW      --
block                               82.8 mW       79.64 mW      --
==================================  ============  ============  ==========================================

On the bench's ``fill`` run (all 256 entries of each slice) a slice takes
13.05 mW (A1 46.80 mW) and on ``faults`` 16.01 mW (A1 47.46 mW). The top's
own part takes 7.29 and 13.52 mW (A1 16.05 and 19.79 mW). These are not
release figures. Each comes from the level's own configuration with that
run as the power workload (``tests/power``), and a top's own part is its
block figure less four times the slice's workload figure, since a top
counts each slice with its own run's figure (run R43). The saving rests on
the register files' view, which charges an idle clock edge like an
access; a real register file spends less on an idle edge, so the real
saving is smaller than these figures.

17. Derivative E192
===================

E192 is a derivative for a smaller die: revision B0's function and gates
with 192 entries a slice in place of 256. The NIC is priced on die area,
and the block accepts 192 to 320 entries a slice, a range that moves the
tolerance of translation misses and not the throughput. The upper end is
closed by the interface: the 96-bit translation request holds exactly a
10-bit tag ``{slice, entry}`` beside the 64-bit address and the 22-bit key
(interface datasheet, translation request), so a slice can name at most
256 entries. E192 is built from its own RTL, on an outline derived from
its own netlist by the base's rule (sections 8.1 and 8.2), with its own
ECO revision.

17.1 Function and levels
------------------------

E192's function is B0's (A1's function, ``last`` in error completion
bit 28) with these differences, which software and the translation unit
see:

* Each slice has 192 entries, and the top's dispatch holds 192 entry
  credits a slice (section 6.2), so the block holds 768 requests.
* A tag keeps its 8-bit entry field. A response whose entry field is 192
  to 255 names no entry: it changes no state, writes no register file, and
  is dropped and counted in ``RSP_DROPPED`` like a response to a free
  entry (section 5.2).
* ``ID`` reads 0x524F_4502. Byte 1, 0x45, tells E192 from B0 (0x42); the
  revision byte keeps B0's value, 0x02, and B0's eight tie cells, so that
  a metal-only revision can still change it by vias and wires alone.

Throughput, the 10-cycle head latency (section 7), the two-cycle chain
walk, the pins, their edges and order, the clocks, the modes and the port
names are the base's.

=======================  =========================================================  ===============================
Level                    Built from                                                 Limits
=======================  =========================================================  ===============================
``rob_slice_e192``       E192's RTL through the whole flow (``make REV=e192``),     the base's, with a cell
                         under ``build/e192``, on an outline derived from its        ceiling of 26,000 and power at
                         netlist (section 17.6)                                      most 17.3 mW
``rob_top_e192``         E192's RTL with four ``rob_slice_e192``, likewise, on a    the base's, with power at
                         die derived from the slice (section 17.7)                   most 83.2 mW for the block
``rob_top_e192_eco``     the ECO script of section 11 on the routed                 ``rob_top_e192``'s, and the
                         ``rob_top_e192``, holding ``rob_slice_e192``               ECO's mode ``eco``
=======================  =========================================================  ===============================

The power goals are B0's less the 1.2 mW a slice of fixed register-file
power that the two descriptor register files of bank 1 save as 64x64 in
the sign-off's fixed macro power (1.4 mW for a 128x64, 0.8 mW for a
64x64). The grade g1000 is not built for E192. A0's, A1's and B0's RTL,
scripts and levels stay as released: E192's RTL is a set of copies in
``rtl/e192`` that stand in for B0's files of the same name, and every
flow script gives the released levels the same result as before (the
slice's floorplan script, the only one changed, gives the released
floorplans byte for byte).

17.2 RTL changes
----------------

E192's RTL is B0's with the three files below. The size is set by the
package's ``ENTRIES``; every other unit takes its widths from it
unchanged.

=============================  =============================================================  ==============================
File                           Change                                                         Reason
=============================  =============================================================  ==============================
``rob_pkg.sv``                 ``ENTRIES`` 192; ``BLOCK_ID`` 0x524F_4502                      section 17.1
``rob_find_first.sv``          request and payload padded with zeros to the next power of     section 17.5
                               two, so a width of 192 runs through the tree of 256
``rob_slice.sv``               descriptor bank 1 on two 64x64; the entry table on one 64x64   sections 17.3 and 17.4
                               with three lanes; the response's entry field decoded before
                               it indexes a vector; the picked entry's ``linked`` and
                               ``faulted`` read through padded copies
=============================  =============================================================  ==============================

Units whose function is unchanged and whose width follows ``ENTRIES``:
the entry state (192-bit vectors in 24 gated groups), the free list and
the pick (192 requests into the padded find-first), and the top's
dispatch (entry credit counters of 8 bits, reset to 192). The flow state
(256 flows), the tail table, the next pointers' code, the release stage
and every other top unit are B0's files.

17.3 Register files at 192 entries
----------------------------------

The block keeps 30 register files: seven a slice and the top's two.

====================  ======  =====  =======  ==============================================  ===========
Store                 Macro   Count  Rows     Mapping                                         Rows used
====================  ======  =====  =======  ==============================================  ===========
Descriptor bank 0,    128x64  2      128      entries 0 to 127, row ``entry[6:0]``            128
low and high
Descriptor bank 1,    64x64   2      64       entries 128 to 191, row ``entry[5:0]``          64
low and high
Next pointers         64x64   1      64       row ``entry[7:2]``, 16-bit lane ``entry[1:0]``  48
Tail table            128x64  1      128      row ``flow[7:1]``, 32-bit lane (B0's)           128
Entry table           64x64   1      64       row ``entry[5:0]``, 16-bit lane ``entry[7:6]``  64
Sequence numbers      128x64  2      128      the top's, unchanged                            128
====================  ======  =====  =======  ==============================================  ===========

The entry table holds each entry's flow number.
It could stay on one 128x64 at two entries a row (96 rows used) or go to
one 64x64 at three entries a row. E192 takes the 64x64:

* area: 234.1 um2 against 280.9 um2 of outline, 46.8 um2 less in every
  slice before the 56% utilization;
* power: 0.8 mW of fixed power in the sign-off against 1.4 mW;
* read timing: both views give the same 218 ps from ``rclk`` to the read
  data. The row is ``entry[5:0]`` and the lane ``entry[7:6]``, bits of the
  pick's index that need no arithmetic, as the 128x64's row
  ``entry[7:1]`` needs none. The lane is selected by the registered
  ``picked_entry_q[7:6]``, a cycle ahead of the read data, so the 3:1
  lane multiplexer replaces the 128x64's 2:1 on the same path from the
  read data to the flow state and the release stage.

The entry table's slot in the macro row stays the same (section 17.6).

17.4 Tag decode
---------------

A response's entry field indexes the 192-bit vectors and selects a
descriptor bank's row. Left as B0's, an entry field of 192 to 255 would
index the vectors out of range (an unknown in four-state simulation) and
write bank 1's 64-row register file at row ``entry[5:0]``, which is that
of entry ``entry - 64`` (entry 200 onto entry 136's row): a waiting entry
would then leave with the stray address, and the drop would not be
counted. E192 therefore reads ``allocated`` and ``responded`` for the
response through copies padded with zeros to the entry field's 256
values. An entry field of 192 or more reads as not allocated, so the
response is not waiting: it is not accepted, writes no register file,
sets no bit and pulses ``rsp_dropped``, which the top counts in
``RSP_DROPPED``. The decode adds no stage: the padded read is the same
multiplexer as B0's, with 64 constant inputs.

Allocations, appends, links, walks and picks name only entries the free
list gave, which lie below 192, so no other path needs the decode for its
function. The registered pick index, however, has eight bits, and the
RTL read ``linked`` and ``faulted`` of the picked entry at it directly: a
read that is unknown in the RTL for the values 192 to 255, which no run
reaches but the equivalence checker has to consider. With the RTL's
unknowns free, as at every other level, the slice's equivalence then
ended undecided, and it had to take every unknown of the RTL as
don't-care, which says less than the other levels' proofs. E192 therefore
reads both bits through copies padded with zeros to 256 values, like the
response's read: every read of an entry vector is defined for every
index value, a picked index of 192 or more would read as not linked and
not faulted, and the slice proves equal to its RTL with the same unknown
setting as every other level (run R35). The change adds no function and
no stage; synthesis gives 12,690 cells (run R34's netlist: 12,708).

17.5 State vectors, find-first and pick
---------------------------------------

The entry vectors (``allocated``, ``responded``, ``faulted``, ``linked``,
``to_error``, ``head``, the two age marks and the pick's one-hot select)
are 192 bits. The gated ones form 24 groups of eight (``entry[7:3]`` of 0
to 23), with B0's enables, and the second age mark has B0's single gate;
``head`` and the pick's select stay on the free-running clock
for B0's reasons (section 16.4). The flow vectors stay 256 bits in 32
groups.

B0's find-first halves its width at each level of a binary tree and
reaches its root only from a power of two: at 192 inputs its last levels
would never join entries 128 to 191, ``found`` would stay low, the free
list would offer entry 0 again after the first allocation and the pick
would never release. E192's find-first pads its request and payload with
zeros to 256 inputs, which keeps B0's tree, its depth of eight levels and
the chain walk's timing; the padded inputs are constants that synthesis
removes. The pick's round-robin masks keep their 16 by 16 form
(``entry[7:4]`` and ``entry[3:0]``), of which rows 12 to 15 hold no entry.
The free list offers the lowest entry that is neither allocated nor on
offer, so it reaches entries 128 to 191 only when 0 to 127 are taken.

17.6 Slice outline
------------------

The slice outline is derived from E192's first synthesized netlist by
section 8.1's rule, 1.6 wide to 1 high at 56% utilization, counting the
register files and every flip-flop at the area of its scan version. The
floorplan script sums the register files' outlines from the netlist.

==================  ==========================================  ============
Item                Derivation                                  Value
==================  ==========================================  ============
register files      3 x 8.36 x 33.6 + 4 x 8.36 x 28.0           1,779.0 um2
cells with scan     12,708 cells, 2,317 flip-flops as scan      1,822.4 um2
                    flip-flops
outline area        (1,822.4 + 1,779.0) / 0.56                  6,431 um2
width               sqrt(6,431 x 1.6) = 101.4, on a 0.432 um    101.520 um
                    step (8 sites, 9 M5 tracks)
height              6,431 / 101.52 = 63.35, on two 0.27 um      63.180 um
                    rows
aspect ratio        101.52 / 63.18                              1.61
utilization         3,601.4 / 6,414.0                           56.1%
core height         63.18 less two empty rows under the pins    62.10 um
macro row width     7 x 8.36 + 3 x 7.992                        82.50 um
row margins         (101.52 - 82.496) / 2, on the 0.432 um      9.504 um
                    step                                        west, 9.520
                                                                um east
cell band           62.10 - 33.6 over the 128x64s, 62.10 -      28.50 and
                    28.0 over the 64x64s                        34.10 um
==================  ==========================================  ============

The macro row keeps B0's slots (section 8.1) and now holds two heights:
descriptor bank 0 (slots 1 and 2) and the tail table (slot 3) are 33.6 um
tall, the next pointers (slot 4), the entry table (slot 5) and descriptor
bank 1 (slots 6 and 7) 28.0 um. Each pin channel's half-density blockage
reaches the top of the taller macro of its pair: 33.6 um in channels A
and B, 28.0 um in channel C. The 370 slice pins keep their order and
their five M5 tracks of 0.240 um; they span 88.6 um, centred on the
101.52 um north edge with 6.5 um to spare at each end.

The plan estimated about 13,000 cells a slice, a slice near 6,500 um2
(102.4 x 63.7 um) and register files of 1,826 um2 with the entry table on
a 128x64. The first synthesis gave 12,708 cells (B0: 15,246) and, with
the entry table on a 64x64, 1,779.0 um2 of register files, so the slice
is 6,414 um2 (B0: 7,290 um2, 12.0% less).

The release path's records and the two age marks per entry (sections 5.3
and 5.7) add 579 flip-flops and 374.4 um2 of cells to E192's synthesized
slice (13,228 to 15,841 cells), which then starts at 63.5% after scan on
this outline. The row margins west and east of the macro row are held at
half placement density below the macros' top, like the pin channels,
because the router cannot finish the margins full at this cell count; on
the base outline, whose margins are 3.5 um wider, the slice routes
without that blockage.

17.7 Top
--------

The die follows from the slice by section 8.2's rule, with the spine kept
at 36.18 um: the plan's design review found that a die of 44,000 um2 would
need a spine of 35.64 um, below the lowest height that met every item of
section 8.3 in the base, so a lower spine is taken only if E192's first
top placement and global route show it.

==================  ==========================================  ============
Item                Derivation                                  Value
==================  ==========================================  ============
west margin         3 x 1.728                                   5.184 um
slice pitch         101.52 + 5.0 of channel, up to the 1.728    107.136 um
                    um step (62 x 1.728)
slice x positions   5.184 + n x 107.136                         5.184,
                                                                112.320,
                                                                219.456,
                                                                326.592 um
end of slice row    326.592 + 101.52                            428.112 um
die width           428.112 + 10.0, on the 0.432 um step, at    438.048 um
                    most 10 um of east channel
east channel        438.048 - 428.112                           9.936 um
spine height        kept (section 8.3)                          36.18 um
die height          63.18 + 36.18, a multiple of 2.16 um        99.360 um
die area            438.048 x 99.36                             43,524 um2
==================  ==========================================  ============

The die is 9.8% smaller than B0's 48,239 um2. Pins keep their edges,
order and pitches (section 8.2). The west edge's 232 interface pins span
33.3 um below the north-west corner and end 0.4 um above the slice row;
the east edge holds the 196 DMA and error pins from 51.1 um down to
13.6 um, and its upper 45.8 um stay free for the ECO revision's 228
translation pins, which fit from 96.9 um down to 53.3 um.

B0's top needed 1,494 hold buffers against A1's 986 (section 16.9). The
plan counts about 1,500 hold buffers in the spine's area for E192 until a
measure for B0's added ones is shown to work; section 17.8 names their
endpoints, their cause and E192's measure.

Rows under the north pins. Across the north pin row (the base's
translation pins, 228 on M5 at a 0.24 um pitch, 2.532 um from the east
edge) the M5 straps end short of the pins, so the two rails at the north
edge get no via over 59.4 um and are fed only from the strap stacks at
the span's ends (section 8.4). This holds in every top: the row and the
strap rule are counted from the east edge. The ECO revision moves the
translation pins to the east edge and resizes their 25 drivers in place
to BUFx6f, which raised those two rows' load from 7.6 to 27.6 uW in R34's
E192 ECO top and gave its worst VDD drop, 1.31% at a driver in the top
row, 18.6 um from the nearest feed (B0's ECO top in release 1.6's run:
0.47%, at slice 2; the base's ECO top in release 1.1: 1.53% in the same
rows, section 8.4). E192's top keeps cells out of the two rows under the
pin row and one strap pitch beyond it, between the rows' taps and end
caps (five placement blockages, ``TOP_PIN_ROWS``, set only for E192), as
the slice's core stops below its own north pins. On R34's placement the
ECO top's worst VDD drop then fell to 0.46%, at a register file (run
R35). The blocked sites (about 34 um2) hold no cell. The released levels
do not set it and are built as before.

17.8 Top hold repair
--------------------

``rob_top_b0``'s hold buffers were read on the final layouts of the base
top and of ``rob_top_b0`` (run R32's layouts), before E192's top was
relied on; a first E192 top (trial T1 of run R34), built with B0's flow,
had been routed before this reading. A hold buffer is an instance that
hold repair inserted (named ``hold*``). Each chain of them was followed
forward to its sinks and back to its start in the netlist, and each
chain's head was timed for hold at FF on extracted wires; the totals
agree with the flow's own table of the worst path through each chain
(``6_final_paths.rpt``: port to flip-flop 633 in the base, 1,174 in B0).
A1's top holds the base's 986 hold buffers under the same names.

===============================================  ========  =====  ======
Endpoint of the chain                            Base, A1  B0     Change
===============================================  ========  =====  ======
write skid buffer, main register only (after     5         372    +367
its input multiplexer), from ``wr_data``
write skid buffer, port net (spare register,     284       514    +230
and main through the multiplexer)
response distribution's input register           339       352    +13
(``xlt_rsp_data``)
ring node's input register (``ring_clk``)        42        49     +7
slice input pins                                 0         3      +3
scan inputs of top flip-flops                    186       171    -15
sequencer's flip-flops                           101       0      -101
other                                            29        33     +4
total                                            986       1,494  +508
===============================================  ========  =====  ======

The added buffers sit on the work-request inputs, not at the slices. The
top's tree balances each slice by its view's insertion delay as planned:
between the clock tree and the base, the top's flip-flops less the slice
clock pins grew by 25.6 ps at SS against the view's 24.7 ps, and the
slices' own hold paths gained slack. The cause lies in three steps:

1. The top's whole tree became later: its flip-flops' mean at FF rose from
   263.5 to 306.4 ps on the final layouts.
2. An input's hold check grows with the tree's depth. The minimum input
   delay is taken from a reference register's clock taken early, and the
   capturing register's clock is taken late, with no common path to
   credit, so the requirement rises by about a tenth of the added
   latency (about 4 ps at FF), and before hold repair the missed hold sum
   rose from 4,803 ps on 195 endpoints to 8,567 ps on 367, the worst at
   the skid's spare register.
3. The skid's input paths became shorter: each ``wr_data`` bit lost one
   repeater stage in the tree stage's setup repair, so the main register's
   path through the skid's multiplexer, which had met hold in the base
   without a pad, missed by about 9 ps and was padded a second time after
   the multiplexer (+367), and the spare register's miss grew by about 9
   ps (+230).

Measure for E192's top: hold repair may use the kit's hold cells
HB1xp67 to HB4xp67 (RVT), 34 to 41 ps each for the largest at FF against
13 to 19 ps for a BUFx2, which the platform's do-not-use pattern
(``*xp*``) bars. The flow frees them for hold repair alone, at the top's
tree stage and its two repairs at global and detailed routing
(``HOLD_DELAY_CELLS``, set only for E192), and bars them again for every
other step. The released levels do not set it and are built as before.
The second measure read from the report, one kept delay cell on each
work-request input ahead of the skid's split, was not tried.

================================  ============  ============  ==========
Figure (flow's final report)      T1, B0 flow   T2, delay     B0 (R32)
                                                cells
================================  ============  ============  ==========
hold buffers                      2,073         1,395         1,494
of them HB1xp67 to HB4xp67        --            1,159         --
setup at SS                       +47.7 ps      +134.1 ps     +121.8 ps
hold at FF                        +8.8 ps       +9.7 ps       +8.6 ps
================================  ============  ============  ==========

E192's top keeps the measure. Run R34's layout held 1,395 hold buffers
in place of the plan's allowance of about 1,500.

Of those 1,395, 212 stood between slice 2's release outputs and its
release buffer's spine registers, none at slices 0 and 3, 10 at slice 1,
and none at any slice in B0. The hold paths were timed at FF on R34's
placement with the tree built and hold repair left out (run R35, means
over each slice's 167 release paths):

===================  ======  ======  ==========  ========  =======  =======  =====
Slice                worst   mean    slice pin   view's    data     capture  skew
                     slack   slack   (launch)    clock to  path     clock
                                                 output
===================  ======  ======  ==========  ========  =======  =======  =====
E192 slice 1         25.5    66.6    184.8       156.0     59.4     337.0    152.2
E192 slice 2         0.8     19.5    177.2       158.3     10.3     333.9    156.7
E192 slice 3         37.0    64.3    186.1       159.1     40.8     333.3    147.2
B0 slice 2           27.1    54.9    217.3       168.8     12.2     355.6    138.3
===================  ======  ======  ==========  ========  =======  =======  =====

All figures are in ps. The capture clock of slice 2's spine registers
equals that of slices 1 and 3 (the tree's branch to the register is not
the cause), and the four slices share one timing view, whose insertion
delay equals B0's within 0.4 ps (not the slice's own insertion delay).
The cause is placement with the launch clock: slice 2's spine registers
stand on its release pins, so 113 of its 167 paths have less than 5 ps
of wire and cells before the register, where every other slice's paths
run through a repeater and wire (at least 23.5 ps); hold on them rests on
the skew alone. B0's slice 2 has the same placement (105 such paths) but
held by 27.1 ps: E192's tree reached slice 2's clock pin 8 to 10 ps
earlier at FF than slices 1 and 3, though balanced at SS, with 5.4 ps
less common path, and its view's outputs are 10.5 ps faster than B0's.

Measure for E192's top: after the tree, each slice's release outputs are
timed for hold at FF on placement wires, and the clock pin of a slice
that misses 20 ps gets up to three BUFx4 in front of it, kept from
repair (``SLICE_OUTPUT_HOLD_MARGIN``, set only for E192). On R34's
placement it took two buffers at slice 2, which moved its pin 31 ps later
at FF and 58 ps at SS, beyond section 3.2's balance by the view's
insertion delay; the 212 buffers went to 0 and the top's total to 1,091,
with setup at +33.8 ps and hold at +9.2 ps in the flow's final report
(R34's layout: +134.1 ps). The setup loss lies in data paths that do not
start at slice 2: the two buffers change the global route of the tree's
upper nets, the timing at global route is made on estimated clocks,
and the setup repair there then takes another course (run R35); moving
one unrelated inverter leaves the figures as they were. In E192's
recorded top (run R36), built from the changed RTL, the outputs of the
four slices meet 20.7, 46.2, 20.9 and 45.9 ps after the tree, so the
measure adds no buffer, and no hold buffer stands on any slice's release
paths.

17.9 Power and area budget
--------------------------

The budget below starts from B0's measured figures (run R32, section
16.9) at TT on the testbench's workload. Every figure rests on the
register files' typical-only view and is an estimate.

==============================  ===========  ==========  ==========  ====================================================
Item                            Slice        Top's own   Block       Source
==============================  ===========  ==========  ==========  ====================================================
B0 as measured                  16.31 mW     14.40 mW    79.64 mW    run R32
fixed register-file power       -1.80        --          -7.2        descriptor bank 1 and the entry table on 64x64:
                                                                     3 x 0.6 mW in the sign-off's fixed macro power
fewer flip-flops and their      -0.4         --          -1.6        456 of 2,773 flip-flops (16%) and their share of
tree                                                                 the slice's 2.5 mW of flip-flop and tree power
E192, estimate                  14.1 mW      14.4 mW     70.8 mW
goal                            17.3 mW      --          83.2 mW     the E192 limits
==============================  ===========  ==========  ==========  ====================================================

The workload fills 24 of each slice's entries, so bank 1 and entries 128
to 191 stay idle on it as in B0; the ``fill`` run (all 192 entries) and
the ``faults`` run are read beside it. Area: register files 1,779.0 um2 a
slice (B0: 1,919.5), slice 6,414 um2 (B0: 7,290), die 43,524 um2 (B0:
48,239), of which the spine is 438.048 x 36.18 = 15,849 um2.

17.10 Verification
------------------

* Testbench: an E192 configuration of every run (``+revision=e192``):
  192 entries a slice, ``ID`` 0x524F_4502, 192 entry credits a slice, a
  ``fill`` run that takes every entry of a slice and so reaches entries
  128 to 191, and a directed run ``tag_range`` that sends responses tagged
  192 to 255 while entries 128 to 191 wait, checking that no state changes
  (the waiting entries later leave with their own addresses) and that
  ``RSP_DROPPED`` counts each. The A0, A1 and B0 runs keep their results.
  Both simulators run every test on E192's RTL, the coverage of lines and
  branches is at least B0's (100%), and the mutant checks run on E192 at
  both levels.
* Proofs: where a unit's function is unchanged and only its width
  differs (the find-first, the free list, the pick and the entry state),
  E192's unit is proved equal to B0's at the shared entries 0 to 191,
  with B0's inputs for entries 192 to 255 held as the slice holds them:
  the find-first's request and payload bits 192 to 255 zero; the free
  list's entries 192 to 255 held allocated (held free, B0 would offer
  entry 192 where E192 offers none); the pick's eligible and error bits
  192 to 255 zero; and the entry state's entry inputs below 192 whenever
  their valid is high, with its retire select's bits 192 to 255 zero.
  The top's dispatch, whose credit counters change width, is covered by
  the bench.
* Layout: both levels and the ECO revision through the whole flow and
  sign-off under the E192 limits, with the project's own checks (flat
  timing with four ``rob_slice_e192``, the scan shift simulation, the
  four-state run after reset, targets, floorplan, spare islands and the
  hand-off constraints).

17.11 Built derivative and RTL freeze
-------------------------------------

E192's three levels were built from committed files in a clean clone of
``53a7435`` and recorded by run R36, each with ``SIGNOFF PASS`` under the
E192 limits with their die goals, with every own check passing on the
same clone. Run R34 had recorded the first build, before the changes of
run R35 (sections 17.4, 17.7 and 17.8). Their sign-off figures against
R34's and B0's (run R32) are listed below. Setup is at SS and hold at FF
on extracted parasitics. Power is at TT on the testbench's workload and,
with the drops, rests on the register files' typical-only view, so it is
an estimate.

=====================  ==================  ==========  ==========  ==================  ==========  ==========
Figure                 ``rob_slice_e192``  R34 slice   B0 slice    ``rob_top_e192``    R34 top     B0 top
=====================  ==================  ==========  ==========  ==================  ==========  ==========
outline                101.520 x 63.180    same        108.000 x   438.048 x 99.360    same        465.264 x
                       um, 6,414 um2                   67.500 um,  um, 43,524 um2                  103.680 um,
                                                       7,290 um2                                   48,239 um2
setup at SS            +115.5 ps           +88.9 ps    +107.1 ps   +82.8 ps            +147.8 ps   +129.5 ps
hold at FF             +11.8 ps            +13.2 ps    +12.3 ps    +7.7 ps             +9.3 ps     +7.4 ps
flat setup / hold      --                  --          --          +60.6 / +7.9 ps     +79.5 /     +92.5 /
                                                                                       +9.7 ps     +8.6 ps
cells after synthesis  12,683              12,701      15,246      16,193              16,193      16,302
cell area              2,091.0 um2         2,088.4     2,473.5     4,893.2 um2         4,912.9     4,959.4
wire length            149,227 um          153,617     192,527     388,746 um          390,820     397,479
clock gates            71                  71          79          99                  99          99
hold buffers           606                 663         658         1,298               1,395       1,494
SLVT share             0.6%                0.4%        1.4%        4.2%                4.2%        3.4%
static drop VDD / VSS  0.28 / 0.37%        0.32 /      0.30 /      0.46 / 0.43%        0.46 /      0.47 /
                                           0.38%       0.31%                           0.43%       0.47%
power at TT            14.26 mW            14.29 mW    16.31 mW    71.10 mW (block)    71.35 mW    79.64 mW
=====================  ==================  ==========  ==========  ==================  ==========  ==========

The top's worst setup path moved from the release buffers' keys (R34) to
the DMA ready input into its buffer's head clock gate (+82.8 ps), within
the port's budget. ``rob_top_e192_eco``, the ECO script on the routed
``rob_top_e192`` unchanged, gives +37.6 ps and +7.7 ps (flat +37.2 /
+7.9 ps), 117 of 32,415 instances changed (0.36%; the sign-off's share
0.50%), no flip-flop added and the tree unchanged, and a worst VDD drop of
0.46% at a register file (R34: 1.31% at a translation driver in the top
row; section 17.7). Run record R36 gives the rest.

E192's RTL is frozen: the copies in ``rtl/e192`` as committed in
``416de2b`` over B0's files, unchanged through the recorded commit
``53a7435``. The freeze moved there from ``c47783d`` because the picked
entry's reads were made defined (section 17.4); the change adds no
function, and every bench run of R34 passes unchanged on it. The outlines
that the netlist derives, now the limits' goals of 6,415 and 43,525 um2,
are listed below; the changed netlist derives the same ones.

=========  =======================================  =============================================  ==========
Level      Outline                                  Grid                                           Area
=========  =======================================  =============================================  ==========
slice      101.520 x 63.180 um                      235 steps of 0.432 um (8 sites, 9 M5 tracks)   6,414 um2
                                                    by 117 steps of 0.54 um (two rows)
die        438.048 x 99.360 um                      1,014 steps of 0.432 um by 46 steps of         43,524 um2
                                                    2.16 um
=========  =======================================  =============================================  ==========

The slice follows from the first synthesis by section 8.1's rule (section
17.6: 3,601.4 um2 of cells with scan and register files at 56% and 1.6:1,
on the 0.432 um and 0.54 um steps), and the die from the slice by section
8.2's (section 17.7: four slices on the 1.728 um step with 5.0 um
channels, at most 10 um of east channel, and the 36.18 um spine on the
2.16 um height step).
