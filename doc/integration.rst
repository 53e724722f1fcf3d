.. ===========================================================================
.. integration.rst : what chip integration supplies and receives
.. ===========================================================================

===============================
Rodingite-ROB integration notes
===============================

1. Block
========

Rodingite-ROB is delivered as the hardened block ``rob_top`` in ASAP7, with
four placements of the hardened slice ``rob_slice`` inside it. The NIC
carries one block per transmit engine. The ports, fields and registers are
given in the Rodingite-ROB interface datasheet, and the architecture,
floorplan and timing plan in the Rodingite-ROB specification. Two
revisions are delivered. The base revision has its translation pins on the
north edge. The ECO revision, made by a script on the base revision's
routed layout, has them on the east edge in the same order and meets the
tighter translation and DMA budgets. Everything else is the same in both.
Every measured figure names the run that gave it.

The block's outline is listed below.

=====================  ==============================================
Item                   Base
=====================  ==============================================
outline                465.264 x 103.68 um (48,239 um2)
routing layers         M1 to M7, none above
supply pins            VDD and VSS straps on M7, 0.544 um wide at a
                       10.8 um pitch, across the whole height
slices                 four of 108.0 x 67.5 um along the south edge
register files         30, of which 2 in the top's spine
=====================  ==============================================

The static IR drop analysis holds every M7 strap at the ideal supply, so
the chip grid must reach every strap.

Derivative E192 (specification, section 17) is a smaller block with
revision B0's function and gates and 192 entries a slice in place of 256.
It is delivered in the same two revisions, base and ECO, with the same
pins, edges, order, budgets, clocks, modes and port names, on its own
outline:

=====================  ==============================================
Item                   E192
=====================  ==============================================
outline                438.048 x 99.36 um (43,524 um2)
slices                 four of 101.52 x 63.18 um along the south edge
register files         30: in each slice three 128x64 and four 64x64,
                       in the spine two 128x64
``ID``                 0x524F_4502
entries                192 a slice, 768 requests in the block; a
                       response tagged 192 to 255 is dropped and
                       counted in ``RSP_DROPPED``
=====================  ==============================================

The translation unit sees only tags of entries 0 to 191 from E192, and
returns no other. Software tells E192 from B0 by ``ID``'s byte 1 (0x45
against 0x42). E192's hand-off views stand in ``build/handoff/e192`` and
``build/handoff/e192_eco`` (``make handoff-e192``).

2. Pins
=======

2.1 Edges
---------

Every signal pin sits on the west, north or east edge. The south edge
carries none. The pins of each edge are summarized below. Positions are in
um from the south-west corner, along the edge.

=======  =====  =====  ========  ===================  =========================
Edge     Pins   Layer  Pitch     Span (um)            Interfaces
=======  =====  =====  ========  ===================  =========================
west     232    M4     0.144 um  67.932 to 101.196    register ring, clocks and
                                                      resets, work requests
west     139    M4     0.384 um  12.012 to 65.004     scan
north    228    M5     0.240 um  408.252 to 462.732   translation requests and
                                                      responses (base)
east     228    M4     0.192 um  57.612 to 101.196    translation requests and
                                                      responses (ECO)
east     196    M4     0.192 um  17.964 to 55.404     DMA read requests, error
                                                      completions
=======  =====  =====  ========  ===================  =========================

The order of the pins along each edge is listed below, per interface, with
the edge of each revision in its own column. On the west and east edges
the order runs from north to south, and on the north edge from west to
east. Every bus runs from bit 0 to its highest bit in the same direction.

====  ==================================================  =====  =====
Step  Pins in order                                       Base   ECO
====  ==================================================  =====  =====
1     ``ring_in_valid``, ``ring_in_data``,                west   west
      ``ring_out_valid``, ``ring_out_data``
2     ``ring_clk``, ``ring_rst_n``, ``clk``, ``rst_n``    west   west
3     ``wr_valid``, ``wr_ready``, ``wr_data``             west   west
4     ``scan_en``, ``scan_in``, ``scan_out``              west   west
5     ``xlt_req_valid``, ``xlt_req_ready``,               north  east
      ``xlt_req_data``, ``xlt_rsp_valid``,
      ``xlt_rsp_ready``, ``xlt_rsp_data``
6     ``dma_valid``, ``dma_ready``, ``dma_data``,         east   east
      ``err_valid``, ``err_ready``, ``err_data``
====  ==================================================  =====  =====

The first west group starts 2.5 um below the north-west corner, and the
scan group sits beside slice 0. The last translation pin
(``xlt_rsp_data[127]``) lies 2.5 um from the north-east corner. The east
group starts 48.3 um below the north-east corner. In the ECO revision the
translation group runs down the east edge from 2.5 um below the
north-east corner, in the order of the north edge, with
``xlt_rsp_data[127]`` nearest the corner and ``xlt_req_valid`` at 57.6 um,
above the DMA group. Its lowest 52 pins, up to ``xlt_req_data[49]``, stand
beside slice 3, below the spine, which starts at 67.5 um.

2.2 Pin order file
------------------

``make handoff`` writes the pin order of the built layout into
``rob_top.pins``, and that of the slice into ``rob_slice.pins``. Each line
holds the edge, the index along the edge, the position in um, the layer
and the pin name. The index restarts at 0 on each edge. West and east
pins are listed from south to north, and north and south pins from west
to east. The file is read from the routed DEF, so it always matches the
abstract and the GDS of the same build.

All 370 pins of the slice are on its north edge, on M5 at 0.240 um,
facing the top's spine. The slice is placed only inside the block, so its
pins concern the chip team only through the slice's abstract.

3. Clocks
=========

The block needs the clocks listed below.

==============  ===================  ==================  ==============  ========================
Port            Functional           g1000 (R19),        Scan shift      Relation
                                     functional
==============  ===================  ==================  ==============  ========================
``clk``         1.176 ns (850 MHz)   1.0 ns (1 GHz)      10 ns           core clock
``ring_clk``    5.0 ns (200 MHz)                         10 ns           asynchronous to ``clk``
==============  ===================  ==================  ==============  ========================

The grade g1000 of the block (``rob_top_g1000``) runs ``clk`` at 1.0 ns
and keeps every other clock figure and rule of this section. A blank cell
in the grade's columns of this section equals release 1.1's figure.

The two clocks need no phase relation. ``clk`` must run at least as fast
as ``ring_clk``. Every interval of the register ring crossing counts
``ring_clk`` cycles plus ``clk`` cycles (specification, section 6.5), so a
faster ``clk`` only shortens it, and the register ring's figures of the
Rodingite-ROB interface datasheet, section 5.2, hold at any such ratio.
The ring side of the crossing is known when the resets end at power-up. Every path between the clocks ends in a
synchronizer or in a register that a synchronized signal enables. Setup
uncertainty is 35 ps and hold uncertainty 8 ps on both.

The clock of each port reaches the block's registers after the insertion
delays listed below, which the sign-off command measured on the routed
block of release 1.1 (R15) and of the grade g1000 (R19). The chip's tree
must treat each clock pin as a sink with this delay, so that the block's
registers and the chip's registers at its ports see the edge together.

================  ==================  ==================
Clock and corner  Release 1.1 (R15)   g1000 (R19)
================  ==================  ==================
``clk``, SS       514.3 ps            503.0 ps
``clk``, TT       366.4 ps            356.0 ps
``clk``, FF       282.2 ps            273.4 ps
``ring_clk``, SS  90.9 ps             91.2 ps
``ring_clk``, TT  65.4 ps             65.6 ps
``ring_clk``, FF  51.2 ps
================  ==================  ==================

The delays count from the clock pin to the mean arrival at the block's
own registers. The port registers of ``clk`` (689) stand within 6.0 ps of
that mean at SS in release 1.1 and within 11.5 ps in the grade. Those of ``ring_clk`` (99 in release 1.1, 100
in the grade) stand within 1.1 ps and 0.8 ps.

The timing models of the hand-off carry the same delay as the clock tree
path of each clock pin.

4. Resets
=========

The block needs the resets listed below. Both are active low and
asynchronous, and each enters a synchronizer of two plain flip-flops in its
own domain, so its clock must run while the reset is asserted and while it
is released.

==============  ===============================  ==============  ==========
Port            Minimum length                   In time         Clock that
                                                 (functional)    must run
==============  ===============================  ==============  ==========
``rst_n``       16 ``clk`` cycles                18.8 ns         ``clk``
``ring_rst_n``  8 ``ring_clk`` cycles            40 ns           ``ring_clk``
==============  ===============================  ==============  ==========

The minimum lengths are derived in the Rodingite-ROB specification, section
4.2, and stated in the Rodingite-ROB interface datasheet, section 6. The
two resets may be applied alone or together, in any order. Within 4 ``clk``
cycles of ``rst_n`` falling, ``wr_ready``, ``xlt_rsp_ready``,
``xlt_req_valid``, ``dma_valid`` and ``err_valid`` are low. After ``rst_n`` rises, the block initializes its sequence numbers
and raises ``wr_ready`` and ``xlt_rsp_ready`` within 200 ``clk`` cycles.
Software can poll ``STATUS`` bit 0 for the same event. The ring frames that
a ring reset loses are listed in the Rodingite-ROB interface datasheet,
section 6.2.

Each reset pin drives only the first stage of its synchronizer. Its wire
is bounded by one core period, 1,176 ps (1,000 ps in the grade g1000), and
has no hold relation to either clock. The
resets are not used in scan shift.

5. Port timing
==============

5.1 Budgets
-----------

Each port's budget is the share of its clock's period taken outside the
block, as input delay for inputs and output delay for outputs. The budgets
of each mode are listed below, as the constraints set them and the
sign-off configuration checks them.

======================================  ============  ================  ================  ================  ================
Ports                                   Clock         Functional, base  Functional, ECO   Scan shift        g1000 (R19),
                                                                                                            functional
======================================  ============  ================  ================  ================  ================
``wr_*``                                ``clk``       45%, 530 ps       45%, 530 ps       45%, 4,500 ps     45%, 450 ps
``xlt_req_*``, ``xlt_rsp_*``            ``clk``       40%, 471 ps       52%, 612 ps       40%, 4,000 ps     40%, 400 ps
``dma_*``                               ``clk``       40%, 471 ps       50%, 588 ps       40%, 4,000 ps     40%, 400 ps
``err_*``                               ``clk``       45%, 530 ps       45%, 530 ps       45%, 4,500 ps     45%, 450 ps
``ring_in_*``, ``ring_out_*``           ``ring_clk``  50%, 2,500 ps     50%, 2,500 ps     50%, 5,000 ps     50%, 2,500 ps
``scan_in[69:0]``, ``scan_out[69:0]``   ``clk``       10%, 118 ps       10%, 118 ps       40%, 4,000 ps     10%, 100 ps
``scan_in[70]``, ``scan_out[70]``       ``ring_clk``  10%, 500 ps       10%, 500 ps       40%, 4,000 ps     10%, 500 ps
``scan_en``                             none          held at 0         held at 0         held at 1         held at 0
``rst_n``, ``ring_rst_n``               none          1,176 ps bound    1,176 ps bound    1,176 ps bound    1,000 ps bound
======================================  ============  ================  ================  ================  ================

The grade g1000 keeps every share of the period and the ports' scan
shift budgets, so its functional budgets in picoseconds follow from its
1,000 ps period. Its reset bound is one core period, 1,000 ps, in both
modes. The ECO revision is not built at this grade.

Budgets are rounded up to whole picoseconds. The scan ports carry no data
in functional mode, so their functional budget only keeps the wire to the
chain's end short. Every input is timed with a ``BUFx4_ASAP7_75t_R`` as its
driver and every output with a load of 4 fF. In release 1.1 the worst
setup slack at the ports of the base is +153.5 ps at SS, from
``wr_valid`` into a clock gate's enable, and the worst output is
``err_data[1]`` at +199.9 ps (sign-off, R15). In the ECO revision the
worst is +21.2 ps from ``xlt_req_ready`` into the translation request
buffer's clock gate, and the worst output is ``xlt_req_valid`` at
+51.1 ps (sign-off, R15). The ECO's sign-off configuration holds its
budgets in a mode of its own (``eco``), which times the functional
constraints again, because the base budgets bind the mode ``func``.
In the grade g1000 the worst setup slack at the ports is +108.7 ps at SS,
from ``err_ready`` into the enable of the error output buffer's head
gate, and the worst output is ``err_data[3]`` at +157.8 ps (sign-off,
R19).

5.2 Hold at the ports
---------------------

Every budget counts from the mean clock arrival of the block's own
registers at each corner (section 3), not from the clock pin. Inputs and
outputs have a minimum delay of 0 in both modes. For the chip this means
the following:

* No input may change before the edge of its clock reaches the block's
  registers, that is before the pin's insertion delay of section 3 has
  passed. The block meets hold on that assumption, with a worst input
  hold slack of +9.3 ps at FF (``ring_in_data[22]``, sign-off R15, in
  both revisions).
* No output changes before that same instant. The chip must meet the hold
  time of every register that captures an output from its own wire delay,
  as if that register's clock arrived together with the block's. The
  block's worst output hold slack is +42.4 ps at FF
  (``ring_out_data[23]``, sign-off R15, in both revisions).

In the grade g1000 the worst input hold slack is +9.6 ps at FF
(``xlt_rsp_data[36]``) and the worst output hold slack +42.1 ps at FF
(``ring_out_data[36]``, sign-off R19).

A chip register whose clock arrives later than the block's registers must
be padded by the chip by the difference.

6. Power and IR drop
====================

The power of the block at TT, with the activity of the testbench's
workload in functional mode, is listed below. The activity comes from a
simulation without cell delays, so glitch power is left out.

==================================  =====================  =====================
Part                                Release 1.1 (R15)      g1000 (R19)
==================================  =====================  =====================
one slice                           46.75 mW               54.77 mW
four slices                         187.0 mW               219.1 mW
top's own logic and register files  19.7 mW                23.2 mW
block                               206.7 mW               242.2 mW
block, ECO revision                 206.8 mW               not built
==================================  =====================  =====================

The static IR drop limit is 3% per rail for the whole block, counted from
its M7 supply pins. The drops of the two levels add, so the limit is
shared out as listed below.

=============  ===========================  ==========================  ============================
Level          Share of 0.70 V              Release 1.1 (R15)           g1000 (R19)
=============  ===========================  ==========================  ============================
slice          1%, 7.0 mV                   VDD 0.93%, VSS 0.88%        share 1.2%, 8.4 mV,
                                                                        VDD 1.15%, VSS 1.10%
top            2%, 14.0 mV                  VDD 1.34%, VSS 1.36%        share 1.8%, 12.6 mV,
                                                                        VDD 1.57%, VSS 1.59%
top, ECO       2%, 14.0 mV                  VDD 1.53%, VSS 1.36%        not built
block          3%, 21.0 mV                  at most 2.27% (VDD)         at most 2.72% (VDD)
block, ECO     3%, 21.0 mV                  at most 2.46% (VDD)         not built
=============  ===========================  ==========================  ============================

The block's figure is the sum of the two levels' worst drops on one rail,
which lie at different points. The chip's own drop up to the M7 pins is
outside this budget. The register files' power comes from their
typical-only view and from the specification's figures of 1.4 mW for each
128x64 and 0.8 mW for each 64x64 macro.

Revision B0 gates the register files' clocks and most state registers
(specification, section 16). On the same workload (run R32) a slice
takes 16.31 mW, the top's own logic and register files 14.41 mW and the
block 79.64 mW, 79.76 mW in B0's ECO revision; the drops are 0.30% (VDD)
and 0.31% (VSS) in the slice and 0.47% on each rail in the top, all
estimates. B0's power follows the activity more closely than A1's, since
its gates open only with the work: on the bench's ``faults`` run a slice
takes 15.58 mW and on ``fill`` 12.56 mW (not release figures, section
16.9 of the specification). A part that carries A0 or A1 keeps the
figures above.

The grade g1000 runs the same workload at 1.0 ns. Its block keeps the
limit of 3%, shared as 1.2% inside a slice and 1.8% in the top, and its
register files count 1.65 mW for each 128x64 and 0.95 mW for each 64x64
macro. Its power and drops are estimates for the same reason.

7. Scan
=======

Scan uses ``scan_en``, ``scan_in[70:0]`` and ``scan_out[70:0]``. In shift
mode ``scan_en`` is held at 1 and both clock ports run at 100 MHz. In
functional mode ``scan_en`` is held at 0. The chains are listed below.

=============  ============  ==========================  ==================
Chains         Clock         Flip-flops                  Length
=============  ============  ==========================  ==================
0 to 47        ``clk``       slice ``s`` on chains       234 or 235
                             ``12*s`` to ``12*s+11``
48 to 69       ``clk``       top's own                   384 or 385
70             ``ring_clk``  top's own                   220
=============  ============  ==========================  ==================

No chain is longer than 400 flip-flops or mixes the two clocks. The first
stage of every synchronizer is not on a chain. From release 1.3 the
chains on ``clk`` also hold the spare flip-flops (40 in each slice and 60
in the top), whose D is tied low, so they shift like every other stage.

Spare cells (``spare_iNN_*``, specification section 13) are placed and
tied in every level, with their inputs on the islands' tie cells and
their outputs open. They are dont_touch in the layout database. A flow
that reads the hand-off netlists must keep them: removing unloaded or
constant logic there would drop the cells that a later metal-only change
uses.

8. Register ring
================

The block is node 0 of its register ring, and the node number is fixed in
the design. The two blocks of a NIC must therefore sit on separate rings.
The node adds two ``ring_clk`` cycles to every frame that passes it. The
ring master repeats a command that returns status 2.

9. Translation unit and core reset
==================================

The translation unit must share the core reset of the block, and it must
return no response for a request that it received before a core reset. The
tag carries no epoch. A response that arrives for a free entry after a
reset is dropped and counted in ``RSP_DROPPED``, but a stale response that
arrives for an entry reused after the reset cannot be detected and would
complete another QP's request with a wrong address.

10. Clearing a QP's error state
===============================

A QP in error completes every later request as an error completion until
software clears it. The clear must follow the sequence below:

1. Stop posting work requests to the QP.
2. Wait until every posted request of the QP has completed, as a DMA read
   request or as an error completion.
3. Write the QP number to ``FLOW_CLEAR``. If the frame returns status 2
   (not taken), repeat the write.
4. Read ``STATUS`` until bit 1 (clear pending) is low.
5. Read ``CLEAR_IGNORED``. If it rose, the QP still held a request, and the
   sequence restarts at step 2.
6. Resume posting work requests to the QP.

A request posted while the clear is pending may complete either way. A core
reset clears every error state, and a clear lost to it has no effect. A
ring reset before step 4 has seen bit 1 low can drop the clear, and the
sequence then restarts at step 3.

In revision A1 the error completion's bit 28, ``last``, confirms step 2
(interface datasheet, section 4.3). The completion of the last request
that software posted to the QP carries ``last`` set, so software that
counts its own requests checks the count against it. ``last`` does not
replace the count. It is set when no later request of the QP has reached
its slice, and a request that waits in the block's input for a credit, or
that the NIC has not yet handed to the block, has not. A clear written
after the first completion with ``last`` set, before the count is
complete, can be applied while such a request is on its way, and the
request then leaves as a DMA read request behind the error completions of
its QP. Software that reads ``ID`` as 0x524F_4201 has revision A0, in which
bit 28 is zero.

11. Hand-off views
==================

``make handoff`` collects the views of the base revision from a built
layout into one folder. They are listed below.

===========================================  ========================================================================
File                                         Content
===========================================  ========================================================================
``rob_top.gds``                              the block, with the slices merged in
``rob_top.v``, ``rob_slice.v``               netlists after routing
``rob_top.lef``, ``rob_slice.lef``           abstracts
``rob_top_ss.lib`` and ``_ff``, ``_tt``      timing models, one corner a file, without the constraints' driving cells
``rob_slice_ss.lib`` and ``_ff``, ``_tt``    the slice's timing models, as the top uses them
``rob_top.spef``, ``rob_slice.spef``         extracted parasitics of each level
``rob_top_MODE_CORNER.sdc``                  constraints written from the layout, one file per mode (``func``, ``shift``) and corner (``ss``, ``ff``, ``tt``)
``rob_top_flat_MODE_CORNER.sdc``             the same constraints written from flat timing of both levels, for flat timing only
``rob_top.pins``, ``rob_slice.pins``         pin order along each edge (section 2.2)
===========================================  ========================================================================


``make handoff-eco`` collects the views of the ECO revision in a folder of
their own. The slice's ECO revision is the base slice, so its netlist,
abstract and timing models are those of the base. The files that differ
from the base hand-off are listed below.

===========================================  ========================================================================
File                                         Content
===========================================  ========================================================================
``rob_top.gds``, ``rob_top.v``               the ECO block and its netlist after routing
``rob_top.lef``, ``rob_top_*.lib``           the ECO block's abstract and timing models, one corner a file
``rob_top.spef``, ``rob_slice.spef``         extracted parasitics of the ECO top and of the slice
``rob_top.pins``, ``rob_slice.pins``         pin order of both revisions, each line led by ``base`` or ``eco``
``changed_instances.txt``                    instances that the ECO added, resized, moved or removed, with their cells
``rob_top_eco.tcl``                          the ECO script, run on a copy of the routed base top
``rob_top_eco_MODE_CORNER.sdc``              the ECO's constraints with its port budgets, written from its layout like those of the base
``rob_top_eco_flat_MODE_CORNER.sdc``         the ECO's constraints written from flat timing of both levels, like those of the base
===========================================  ========================================================================

The ECO top also has its own abstract (``rob_top.lef``, with the
translation pins on the east edge), its own timing models at SS, TT and FF,
each written in a session of its own, and its own parasitics. ``make
handoff`` builds the hand-offs of the base, the ECO revision, the 1 GHz
grade and revision A1 of each, in ``build/handoff/base``, ``eco``,
``g1000``, ``a1``, ``eco_a1`` and ``g1000_a1``.

The port budgets count from the register whose clock arrival is nearest
the mean arrival of the block's own registers (section 5.2). The
constraint sources find that register by a query on the layout, so the
hand-off carries plain constraints that the timer writes from each
revision's final layout, one file per mode and corner, with the register
named. Each written file reproduces the block-level timing of its source
exactly: the slack of every port and endpoint is the same (run R16).

In flat timing, where the slices' netlists and parasitics are timed
together with the top's, the written files differ from the sources by up
to 10.0 ps in worst slack, and by 18.6 ps at one endpoint
(``xlt_req_data[17]`` of the ECO revision at SS), in run R17. A flat
session of the sources looks for the reference register among the
registers of both levels, and took a slice register for three of the four
pairs of revision and corner. Each written file keeps the top's register
that it resolved at the top's own clock arrival. The two registers differ
in clock arrival and in the clock path that they share with each port's
register. The written files therefore serve block-level timing only, with
the block's timing models or with its netlist and parasitics.

For flat timing the hand-off carries a second set of files,
``rob_top_flat_MODE_CORNER.sdc`` (ECO: ``rob_top_eco_flat_MODE_CORNER.sdc``).
Each is written by a session that links both netlists, reads each level's
parasitics (the slice's under each of ``u_slice0`` to ``u_slice3``) at one
corner alone, and reads the mode's constraint sources. It names the
register that the sources resolve in flat timing, so it needs no procedure
of the sign-off command. At some corners that register lies inside
``u_slice1``. A flat file therefore holds only for the delivered slice
netlist under the delivered instance names, and is not meant for
block-level timing. ``make check-handoff-sdc`` times each flat file against
its source in flat timing and requires the slack of every port and
endpoint to agree within 0.1 ps.

``make handoff-rev-a1`` collects the views of revision A1 (specification,
section 14) in ``build/handoff/a1`` and those of its ECO revision in
``build/handoff/eco_a1``, and ``make handoff-grade`` the grade's A1 in
``build/handoff/g1000_a1``, with the same files as the base, the ECO
revision and the grade. A1 is laid out from its own RTL, so every layer
differs from A0's, and the block keeps A0's outline, pins, clocks, modes
and port names. Its constraints are the base's, written from A1's layouts,
and the ECO revision's are the ECO revision's. The chains are A1's own,
so scan test patterns must be generated from A1's netlists.

``make handoff-b0`` collects the views of revision B0 (specification,
section 16) in ``build/handoff/b0`` and those of its ECO revision in
``build/handoff/b0_eco``, with the same files as the base and the ECO
revision. B0 is a full-mask revision: every layer differs from A0's and
A1's, and the block keeps A1's function, outline, pins, clocks, modes and
port names. Its constraints are the base's, written from B0's layouts
(``rob_top_MODE_CORNER.sdc`` and the ``_flat_`` set), and the ECO
revision's are the ECO revision's (``rob_top_eco_MODE_CORNER.sdc``).

B0 clocks each register file's ports through gates and puts most of the
slices' state vectors and some of the top's quiet registers behind gates
(79 gates a slice, 99 in the top). Every gate takes ``scan_en`` as its test
enable, so shift reaches every flip-flop as in A0; the chains are new, and
the scan test patterns of A0 and A1 do not apply to B0 and must be
generated from B0's netlists. ``ID``'s low byte comes from eight tie cells
beside the ring node (``u_ring_node.u_revision``), so that a later
metal-only revision changes ``ID`` by vias and wires alone.

12. Estimates
=============

The register files have only a typical timing and power view, and the
slices enter the top's own analysis through their abstract and timing
view. The figures below rest on one of these and are estimates.

* Every timing figure on a path to or from a register file is an
  estimate, at both levels and in the timing models of the hand-off, which
  carry a 10% derate on the register files at every corner.
* The top's timing at the slices' pins is read from the slice's timing
  view. Flat timing across both levels checks it on the slice's own
  netlist, and ran on the layouts of release 1.1 in R15 and R16 and on
  those of the grade g1000 in R19.
* The power of section 6, of which the register files take most, and the
  static IR drops that it drives are estimates.

The insertion delays and port timing of sections 3 and 5 are measured on
the top's own registers and do not rest on either view. The figures of
the grade g1000 (R19) rest on these views in the same way, and its power
counts the register files at 1.65 mW (128x64) and 0.95 mW (64x64).

13. Known points
================

The one miss pending in sign-off after run R43 stands in
``signoff/pending`` and the README, section 1: the slices' starting
utilization (review row R14-1). The points below are known and recorded,
and each stands as stated.

13.1 Revision B0
----------------

The figures below are those of release 1.6's runs, and run record R43
gives the current ones.

* B0's power saving rests on the register files' typical-only view, which
  charges an idle clock edge like an access, and on a workload that fills
  24 of 256 entries with no faults. A real register file spends less on
  an idle edge, so the real saving is smaller (specification, section
  16.9).
* B0's top gates 363 of the 559 quiet flip-flops that run R29 found. The
  rest lie on the grant, on the top's worst setup path or at the slices'
  pins a spine away (specification, section 16.6). This lever measured
  0.07 mW against the 0.39 mW that run R29 estimated, since the top's
  hold buffers and repeaters rise; the added hold buffers sit on the
  work-request inputs (specification, section 17.8).
* B0's gates lengthen the slice's clock tree by about 40 ps, and the top's
  hold repair rises from 986 to 1,494 buffers. The added buffers sit on
  the work-request inputs into the write skid buffer, not at the slices
  (specification, section 17.8, which corrects the earlier attribution to
  the later slice clock).
* The equivalence checker does not compare B0's register-file wrappers and
  sequencer, whose macros' clock pins B0 gates. SBY proves them from RTL.
* B0's probe is judged without power and drop, since the bench reads
  ``ID`` and stops on another value.
* Scan test patterns for B0 are not generated. Those of A0 and A1 do not
  apply to it, nor A0's to A1 (section 11).

13.2 Derivative E192
--------------------

E192 is part of release 1.7, recorded by run R36 after run R35 traced
four findings on its first record (R34) and fixed each at its cause. Its
RTL now carries the repairs of runs R38 and R40, and run R43 laid it out
again. The figures below are those of runs R34 to R36, and run record R43
gives the current ones.

* E192's power (14.26 mW a slice, 71.10 mW the block) rests on the
  register files' typical-only view and on a workload that fills 24 of
  192 entries with no faults, as B0's does.
* The sign-off allows twelve bench runs a level, so E192's ``tag_range``
  and ``fill`` run chained in one run.
* E192's top delays a slice's clock pin by up to three buffers where that
  slice's release outputs miss 20 ps of hold at FF after the tree
  (specification, section 17.8). In R36 it added none: the outputs met
  20.7, 46.2, 20.9 and 45.9 ps, two of them close to the bar, so a
  changed top may bring it into action. Where it acted, on R34's
  placement, it removed R34's 212 hold buffers at slice 2, and the top's
  setup fell to +33.8 ps through the route stage's setup repair, not
  through the moved clock (run record R35, section 2).
* E192's top keeps cells out of the two rows under the north pin row,
  whose rails get no via from the M5 straps over 59.4 um (specification,
  section 17.7); the ECO top's worst VDD drop is 0.46% (R34: 1.31%). The
  released tops keep those rows as released; their ECO tops' worst drops
  lie elsewhere (B0 0.47% and the base 1.34% at slice 2, release 1.6's
  run).
* The busiest spine cut of E192's top takes 52.5% of the M2, M4 and M6
  tracks (B0: 45.7%), with the spine kept at 36.18 um; it routes clean.
* A top's power run counts each slice with its own run's figure only
  where a whole run of the slice passed on the same GDS; ``make
  power-runs`` fails otherwise (run record R35, section 4).
* The second measure for the top's hold buffers (a kept delay cell on
  each work-request input) was not tried (specification, section 17.8).
* No E192 probe of the metal-only stage was built, and the grade is not
  built for E192.

13.3 Revision A1 and the spare cells
------------------------------------

* ``last`` confirms software's count of a QP's completions and does not
  replace it. A request waiting in the block's input for a credit, or not
  yet handed to the block, is not seen (review row R8-3, section 10).
* The exact rule for ``last`` at the slice pins is checked only in ``make
  sim``, by a watch bound to the slices, because the sign-off command
  refuses a bench that reaches inside the design. The bench, mutant and
  gate-level runs of the sign-off check ``last`` at the ports, with a
  bound of six cycles after the head's response.
* A1's levels and its ECO top are laid out from A1's RTL by the whole
  flow (specification, section 14). The metal-only stage and its checks
  are kept in the tree and run at commit ``1cca680``, with the known
  points that these notes list there.
* Review rows R7-5 and R7-6 are met in B0's islands only (no windows at
  the spine's busiest cuts, two AOI21 and two OAI21 in each). A0's and
  A1's islands stay as released.
* The stage's final timing report of an A1 top counts the four slices'
  clock pins with the register files' (8 pins, 118 to 151 ps ahead, where
  A0's report gives 4 pins and 58.8 ps). The figure is a report line only
  and enters no check.

13.4 Grade g1000
----------------

* The ECO revision is not built at the grade. Its 52% translation budget
  into a clock gate's enable leaves about 63 ps too little at 1 GHz
  (architecture plan, section 12).
* The grade's first trial layout was built before its plan was written
  and reviewed (run R18, review rows R6-1 to R6-8). The plan's budgets are
  read from release 1.1's reports.
* At the grade the top uses 11.0% SLVT cells (release 1.2: 8.2%), above
  the 5% that its plan allowed and within the 25% limit, and 2,512 hold
  buffers, since its last hold repair keeps 15 ps for flat timing. Its
  busiest spine cut takes 50.7% of the tracks, above the 46% that the
  outline was derived for, and routes clean (run R22). The grade's flat
  setup margin is +29.7 ps (release 1.2: +49.4 ps).
* The architecture plan's section 12 quotes the top's SLVT share of
  release 1.0 and about 700 ps between register files at 1 GHz, where the
  specification gives 2.7% and 670 ps (review row R6-8).

13.5 Release path and register ring
-----------------------------------

* A ``FLOW_CLEAR`` written before every error completion of the QP has
  arrived, against section 10, lets the QP's next DMA read request wait
  for that completion and hold back the DMA read requests behind it while
  ``err_ready`` is low (review row R13-2).
* ``clk`` must run at least as fast as ``ring_clk`` (section 3).
  ``make sim`` runs the ring and reset runs with ``clk`` at one and at
  five times ``ring_clk``, and the sign-off bench at the functional
  periods only.
* The slices start at 63.3% (A0) to 63.6% (B0) after scan on their fixed
  outlines, against the 56% from which the outlines were derived, because
  of the records of DMA read requests in flight and the age marks (review
  row R14-1, open). The outlines and the die stay as delivered.
* Each slice keeps ten records where eight would do, and the top keeps
  its store's holds on DMA read requests, which never act since the
  records (review rows R14-3 and R14-4, open).
* The probes of the metal-only stage (``tests/probes``) run at
  ``1cca680``; their copy of the slice's release module predates the
  slice's age marks.
* Six kinds of mutant survive the sign-off's draws with the present bench.
  A copy of the RTL with each change passed every bench run of each
  revision in whose draws it survives, cases aimed at the change
  included (run record R44). Each is judged to change logic that no
  legal input sequence shows at the ports, for the reasons below. Only
  the first and the last rest on a proof, as stated:

  - bit 41 of the next table's write mask, which lies in the unused upper
    byte of a row's field, while the walk reads only the lower byte.
    ``make prove-next-mask`` proves that the bit reaches nothing in A0's
    slice (run record R09). A1's and B0's slices read the table in the
    same way, which is not proved.
  - the ``~append_busy`` term of the records' append input stuck at 1,
    which lets the records see appends to busy flows as well. A latest
    record without an entry follows only a DMA pick that empties its flow,
    and the next append to that flow, to a flow that is no longer busy,
    gives it an entry, so no append to a busy flow meets such a record.
  - bit 10 of B0's and E192's error group stuck at 0, which loses an error
    mark that opens no other gate of its group in its cycle. Such a mark
    falls only on a flow that stays busy, whose later requests take
    to-error from the walk, and the flow's last error pick writes the
    error bit again with its empty mark. The proof of B0's flow state
    against A1's (``make prove-b0``) fails on the change at the unit's
    ports.
  - bit 3 of the slice's clamped age stuck at 0, which makes a clamped
    release's age older by at most 8. The top ranks a clamped release by
    the clamp whatever its distance beyond it, and marks it before that
    distance could wrap.
  - an entry of the top's ``dma_before`` term, one of the store's holds
    on DMA read requests, which never act (review row R14-4, and the
    protocol models of specification section 5.8)
  - E192's register-file write enable stuck at 1 behind the write clock
    gate, whose clock runs only with the enable while ``scan_en`` is low.
    An equivalence check of the wrapper with and without the change,
    ``scan_en`` at 0, matched every memory bit and the read data (run
    record R34).

13.6 Timing, constraints and sign-off
-------------------------------------

* The register files' setup and hold checks are timed at their view's
  50 ps without the 10% derate that their delays get. Every register-file
  input keeps more than the 5 ps that the derate would take, at both
  releases and at the grade (review row R6-4).
* The block-level hand-off constraints differ from their sources by up to
  10.0 ps in flat timing, because the reference register of the port
  delays differs there (run R17). For flat timing the hand-off carries
  files written from a flat session, which name the register resolved
  there and time equal to the sources (section 11). Some name a register
  inside ``u_slice1``, so they hold only for the delivered slice netlist.
* The locked limits give the translation and DMA ports 40% in mode
  ``func``, and the first matching entry binds, so the ECO's 52% and 50%
  are held in a third mode ``eco`` that times the functional constraints
  again (run R12, review row R4-2).
* The slice's ECO configuration is frozen against the base netlist rather
  than its layout, because the sign-off command refuses a start equal to
  the final layout. The project's ECO check compares the slice's pins,
  placement and outline with the base (run R12).
* The sign-off DRC samples windows of each die, so a DRC pass rests on
  that sample (run R08).
* The base top's hold slack is small (+7.8 ps at FF, on a scan link, run
  R15).
* A slice's timing view gives a minimum clock period 20 to 40 ps above
  the slice's own need between registers at SS, and a top that reads the
  view is held to it. The grade's slice keeps 60 ps of setup slack for
  that reason (specification, section 12.8).
