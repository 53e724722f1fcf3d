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
256 bits: allocated, responded, faulted, to-error, head and linked. Two
vectors of 256 bits mark each flow busy and in error.

The plan held each flow's head entry and expected sequence number in the
second flow-state macro. The head of a flow is already marked by the
per-entry head bits, and the expected sequence number has no consumer, so
that macro holds the flow number of each entry instead. The walk needs that
number in the cycle after the pick, and the macro is read with the
descriptor in the pick cycle. This replaced 2,048 flip-flops and 256 clock
gates, and keeps the count of 30 macros.

3. Clocks and modes
===================

The block has two clocks and two modes. Their periods are listed below.

============  ============  ==============================  ============
Clock         Port          Functional (``func``)           Shift
============  ============  ==============================  ============
core          ``clk``       1.176 ns (850 MHz)              10 ns
ring          ``ring_clk``  5.0 ns (200 MHz), asynchronous  10 ns
============  ============  ==============================  ============

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. The two clocks are asynchronous in both modes, and no scan chain
mixes them. The mode is set by case analysis on ``scan_en``, held at 0 in
``func`` and at 1 in ``shift``. Clock gates use the kit's ICG cell behind
``rob_clock_gate``, with the test enable tied to ``scan_en``.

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
qualifies, or per-entry bits that are cleared at allocation.

4.2 Minimum lengths
-------------------

A reset must reach every flip-flop of its domain and leave the crossing and
the port pipelines idle before it is released. The minimum lengths are
derived below, in cycles of the reset's own clock.

=====================  ====  ====
Step                   Core  Ring
=====================  ====  ====
synchronizer           3     3
slice reset register   1     0
pipeline flush         2     2
crossing               0     1
sum                    6     6
minimum                16    8
=====================  ====  ====

The synchronizer takes its two stages plus one cycle to capture the
asynchronous edge. The core reset then passes the flip-flop at each slice's
reset pin. The flush covers the slice's output registers and then the top's
spine registers behind them, or the node's two frame stages on the ring
side. A ring reset drops the request, and the core lowers its acknowledge
within one ring cycle, before the node's acknowledge synchronizer leaves
reset. The core minimum of the Rodingite-ROB interface datasheet, section
6.1, leaves 10 cycles for reset and spine pipeline registers that placement
may add. The ring minimum of section 6.2 leaves 2 cycles.

4.3 Each reset alone
--------------------

A core reset alone empties every slice, clears the counters and restarts the
sequence numbers. When it ends, the sequencer sweeps the 128 rows of both
sequence macros in 128 cycles and writes zero. ``wr_ready`` and
``xlt_rsp_ready`` stay low until the sweep is done, and ``STATUS`` bit 0
(core ready) is the synchronized end of the sweep. The ring keeps its
registers and its frames during a core reset.

A ring reset alone returns the node's registers to their defaults and drops
a clear that is not yet taken. Traffic keeps running. Both resets may
overlap in any order. In every case the four-phase handshake of section 6.4
returns to idle, because each side drives its own signal low in reset and
the ring side raises a request only while it sees the acknowledge low.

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

An entry is eligible when it is a head and responded, a release credit is
held, and, for a faulted or to-error entry, an error credit is also held. A
find-first with rotating priority picks at most one eligible entry a cycle:
the lowest-numbered eligible entry above the last pick, or else the
lowest-numbered eligible entry. The rotating mask and the one-hot of the
pick are kept in registers, so that the find-first starts from registers.
In the pick cycle the credits are spent, and the next pointer, both
descriptor halves and the entry table of the entry are read. The picked
entry is masked out of the eligible vector at once and freed (allocated
and head cleared) in the next cycle, when the release register is also
loaded with the descriptor, the flow number, the clamped age and the error
and faulted bits. ``rel_valid`` and ``entry_freed`` are high in the cycle
after that. A picked entry has always had its own
response, so a late response can never land in a reused entry.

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
``ERR_CREDITS`` (2) error credits. Every release spends a release credit,
and an error completion also spends an error credit. The top returns a
release credit when it grants the slice's buffer head and an error credit
when an error completion of the slice leaves ``err_data``. An error
completion is picked only with an error credit in hand, so it always finds
a reserved slot in the top's error path (R2-2). A stalled error output
therefore never blocks DMA read requests behind it.

5.8 Protocol models
-------------------

The ordering and fault rules of the slice are checked by two Murphi models
at the smallest size at which requests collide (one slice, two flows,
three entries, two release credits and one error credit). One takes each
message of the block as a rule, and the other steps the slice's pipelines
cycle by cycle with all its tables. Both check that an entry belongs to
one request and is freed only after its own response, that a release
carries its own address, per-flow order over both outputs, the fault rule,
and that every flow drains, also with the error output stalled from reset
for the flows without a fault.

Each rule of sections 5.1 to 5.7 was needed: a model without it fails.
The models showed that the flow's error bit must be written in the cycle
of the walk that marks the flow empty, since a later write lets an append
in the next cycle see neither, and that both race compares of section 5.5
are needed. They also showed that a clear applied while an error
completion of the flow is still in the top lets the next DMA read request
of that QP pass it, which the release arbiter prevents by its per-QP order
check in both directions (section 6.4). Each counterexample is a case of
the testbench run ``race`` or ``faults``. The models leave out the top's
age order, the ring, resets and more than one slice.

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
from acceptance until it leaves the 14-slot queue for the output buffer, so
the tags in flight always find a slot. A work request is accepted only when
both credits allow. Because requests are accepted in order, a full slice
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

Each slice's releases enter a spine register and a six-slot release buffer
at the east end. An empty buffer offers the spine register to the arbiter
directly. In every cycle the arbiter grants one buffer head among the four.
A DMA read request needs room in the DMA output buffer. An error completion
goes to the error path, an eight-slot queue in which every slice reserves
two slots through its error credits, and needs no room check.

The arbiter grants the oldest eligible head. Age is compared modulo 16 bits
as the distance from ``now_age``, and each distance is clamped to a quarter
of the range (16,384) both in the slice and again in the arbiter (DR-8). A
head held by a long miss therefore compares as the oldest, and the compare
stays exact for every head that waits. A tie goes to the lower slice. Age
orders only the grant between slices, never the order within a QP.

To keep the age compare out of the grant path, the clamped age of each
head is registered, and the six pairwise order bits of the four heads are
registered from those, so the grant is a few gates of registered bits. The
order is therefore two cycles old. A head that changed in the last two
cycles ranks behind every settled head, and such heads rank among
themselves by slice number.

A head is held while an earlier release of its own QP waits on the other
path. A DMA read request waits while the error path or the error output
buffer holds the QP, and an error completion waits while the DMA output
buffer holds it. This keeps the per-QP order across both outputs counted by
the cycle of transfer.

The DMA and error outputs each end in a two-entry output buffer (DR-11).
``dma_ready`` and ``err_ready`` drive only the pop of their buffer, and the
arbiter grants on the buffer's registered room.

6.5 Register ring crossing
--------------------------

The ring node runs a four-phase handshake with the core continuously. The
ring side loads its command (a pending clear, if any) only while its request
and the synchronized acknowledge are both low, so the command is stable
whenever the core samples it. The core side synchronizes the request, and on
its rise applies the clear to the owning slice and copies the three
counters into a register that stays stable while the acknowledge is high.
When the ring side sees the acknowledge, it takes the counter copy, ends a
pending clear and drops the request. One handshake takes about 8
``ring_clk`` cycles, so a counter read returns a copy well within the 64
cycles that the interface allows. ``STATUS`` bit 0 is the end of the
sequence sweep through a two-stage synchronizer of ``ring_clk``.

During a core reset the core's acknowledge stays low, so a handshake in
flight completes after the reset. Its clear then meets flows that hold no
request and no error, before any work request is accepted, and has no
effect.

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

The slice outline is 1.6 wide to 1 high at 56% utilization, counting cells
and macros. Its main sizes are derived below.

=============  ================================  ==========
Item           Derivation                        Value
=============  ================================  ==========
macro area     6 x 8.36 x 33.6 + 8.36 x 28       1,920 um2
cell area      about 20,000 cells                2,600 um2
outline area   (2,600 + 1,920) / 0.56            8,070 um2
height         sqrt(8,070 / 1.6)                 71.0 um
width          1.6 x 71.0                        113.6 um
macro row      7 x 8.36                          58.5 um
=============  ================================  ==========

The seven macros stand upright in one row on the south edge, flush with
it. Their pins sit on M4 along one vertical edge at a pitch of 0.144 um, so
they are placed in facing pairs that share one pin channel. The bank 0
descriptor pair is at the west end, the flow-state pair and the
next-pointer macro are in the middle, next to the entry vectors that the
chain walk reads, and the bank 1 descriptor pair is at the east end. Wires
leave the macros on M5 over their M1 to M4 blockage. All slice pins are on
the north edge, with the request, response and tag pins toward the west and
the release pins toward the east.

8.2 Top
-------

The four slices stand in a row along the south edge with channels of at
most 10 um, planned at 10 um. A channel of 10 um is kept east of slice 3 for
the ECO's pins. The spine runs along the north edge at 50 um, with the two
sequence macros upright at its west end. The outline follows from these
sizes.

=======================  ====================================  ============
Item                     Derivation                            Value
=======================  ====================================  ============
width                    4 x 113.6 + 3 x 10 + 10               494.4 um
height                   71.0 + 50                             121.0 um
=======================  ====================================  ============

The spine holds about 2,600 um2 of the top's own cells and macros (16,000
cells at about 0.13 um2 and two macros of 281 um2) in 494.4 x 50 = 24,700
um2, so its height is set by the buses that run along it, not by
its cells.

8.3 Spine cut
-------------

The busiest cut lies between slices 2 and 3, where the release buses of
three slices meet the traffic to slice 3 and to the north-east. The signals
that cross it are counted below from the port widths of the
Rodingite-ROB interface datasheet, section 7.

===========================  =====  =============
Bus                          Dir    Signals
===========================  =====  =============
release, slices 0 to 2       east   3 x 155 = 465
credits, slices 0 to 2       west   3 x 2 = 6
allocation broadcast         east   75
address fields               east   87
response broadcast           west   76
tags, slices 0 to 2          east   3 x 9 = 27
entry and queue credits      west   2
``now_age``                  east   16
clear to slice 3             east   9
event pulses of slice 3      west   3
core reset, ``scan_en``      east   2
scan chains of slice 3       both   24
top chains of the east end   both   40
total                               832
===========================  =====  =============

The allocation broadcast carries the valid, the QP and the 64 bits of
fields to the register set of each slice. The address fields are va, key
and a valid on their way to the translation request build. The response
broadcast carries the address, entry, slice and fault bits and a valid.
The credits are ``entry_freed`` of slice 3 and the translation queue
credit. The top's chains are counted twice for each of the 20 that reach
the east end.

The spine's buses run east and west on the horizontal layers M4 and M6. The
figures below come from the kit's technology LEF and the kit's global
routing settings.

===============================================  ==========================
Item                                             Value
===============================================  ==========================
M4 track pitch                                   0.048 um (20.8 tracks/um)
M6 track pitch                                   0.064 um (15.6 tracks/um)
M4 and M6 together                               36.5 tracks per um
spine height for 832 signals at 46% of tracks    832 / (0.46 x 36.5) = 49.6
                                                 um, planned at 50 um
use of the 1,823 tracks of a 50 um spine         46%
use after the kit's 25% routing adjustment       61% of 1,367
===============================================  ==========================

The 0.144 um pitch of section 8.1 is the macros' pin pitch, every third M4
track, and is not used here. M2 and the M6 straps are left out of the
count. The release buses carry 16 bits that the top does not use (the
allocated age in ``rel_fields[63:48]``, replaced by ``rel_age``), which
saves 48 signals once they are left unrouted. The first top placement and
global route confirm the count with a congestion map before the outline is
frozen (DR-10).

8.4 Layers and power
--------------------

Slices route on M2 to M6 and have their supply pins on M6. The top routes
on M2 to M7 and joins each slice's supply from M7 straps. The static IR drop
limit of 3% per rail is shared as 1% (6.3 mV) inside a slice and 2%
(12.6 mV) in the top, because the drops of the two levels add. The grid is sized with 1.4 mW for
each 128x64 macro and 0.8 mW for the 64x64 macro, which gives 9.2 mW of
macro power per slice and 2.8 mW in the top.

9. Timing plan
==============

The period budget at SS, 0.63 V, 100 C is derived below. The register files
have only a typical timing view, which sign-off derates by 10% and applies
at every corner, so every figure on a macro path is an estimate.

=========================================  ================================
Item                                       Value
=========================================  ================================
period                                     1,176 ps
setup uncertainty                          35 ps
usable after 5% OCV derate                 about 1,080 ps
macro read access, derated                 218 ps x 1.1 = 240 ps (estimate)
macro setup, derated                       50 ps x 1.1 = 55 ps (estimate)
macro hold at the fast corner              55 ps + 8 ps = 63 ps (estimate)
macro clock pins ahead of flip-flops       about 50 ps (DR-12)
=========================================  ================================

The macros' early clock meets most of the macro hold by skew, and the read
paths gain the same time. The channel beside each macro keeps room for hold
buffers on the rest. The critical paths are the two halves of the chain
walk, listed below with the macros' early clock.

==============  ============================  ===============  ============
Path            From                          To               Arrival
==============  ============================  ===============  ============
walk, first     eligible vector, find-first   next-pointer     about 750 ps
                                              read address     (estimate)
walk, second    next-pointer read data,       successor's      about 650 ps
                lane select                   head bit         (estimate)
==============  ============================  ===============  ============

The first path ends at a macro input, so its budget is about 1,080 ps less
the derated setup of 55 ps and the 50 ps of early capture, about 975 ps.

Every port path is one flip-flop and its wire to the pin. At the base
budgets this leaves 706 ps inside the block for the translation and DMA
ports (40%) and 647 ps for the work request and error ports (45%). Long
paths found at placement are fixed in the RTL before the first full pass.

10. Scan and cell mix
=====================

The design is fully scanned. Every flip-flop is on a chain except the first
stage of each synchronizer, reset synchronizers included (DR-9). Chains
hold at most 400 flip-flops, stay within one clock domain and are balanced
and stitched by location. The chains are allotted as below.

==========================  ===========  ===================================
Level                       Chains       Capacity
==========================  ===========  ===================================
each slice                  12 (clk)     4,800 flip-flops, 2,773 used at
                                         256 entries
top's own logic             20 (clk)     8,000 flip-flops, about 7,500 used
top's own logic             1 (ring)     400 flip-flops, about 220 used
==========================  ===========  ===================================

SLVT cells are used only on critical paths and stay at most 25% of the cells of each
level.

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
* The translation request build, the response capture and the DMA output
  buffer are placed within a short reach of the east edge.
* The 10 um channel east of slice 3 is kept free for the moved pins and
  their buffers.
* A what-if timing run of the base layout with the ECO's pins and budgets
  is kept from the first placement on, so that its paths are known before
  freeze.
