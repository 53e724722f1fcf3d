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
floorplan and timing plan in the Rodingite-ROB specification.

2. Clocks and resets
====================

The block needs the clocks and resets listed below.

==============  ===============================  ============================
Port            Supply                           Rule
==============  ===============================  ============================
``clk``         1.176 ns (850 MHz), 10 ns in     core clock
                scan shift
``ring_clk``    5.0 ns (200 MHz), 10 ns in scan  asynchronous to ``clk``
                shift
``rst_n``       active low, any phase            at least 16 ``clk`` cycles
                                                 with ``clk`` running
``ring_rst_n``  active low, any phase            at least 8 ``ring_clk``
                                                 cycles with ``ring_clk``
                                                 running
==============  ===============================  ============================

Both resets are synchronized inside the block by plain flip-flops, so each
clock must run while its reset is asserted and released. The two resets may
be applied alone or together, in any order. After ``rst_n`` rises the block
initializes its sequence numbers and raises ``wr_ready`` and
``xlt_rsp_ready`` within 200 ``clk`` cycles. Software can poll ``STATUS``
bit 0 for the same event.

3. Translation unit and core reset
==================================

The translation unit must share the core reset of the block, and it must
return no response for a request that it received before a core reset. The
tag carries no epoch. A response that arrives for a free entry after a
reset is dropped and counted in ``RSP_DROPPED``, but a stale response that
arrives for an entry reused after the reset cannot be detected and would
complete another QP's request with a wrong address.

4. Clearing a QP's error state
==============================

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
reset clears every error state, and a clear lost to it has no effect.

5. Register ring
================

The block is node 0 of its register ring, and the node number is fixed in
the design. The two blocks of a NIC must therefore sit on separate rings.
The node adds two ``ring_clk`` cycles to every frame that passes it. The
ring master repeats a command that returns status 2.

6. Scan
=======

Scan uses ``scan_en``, ``scan_in[68:0]`` and ``scan_out[68:0]``. In shift
mode ``scan_en`` is held at 1 and both clock ports run at 100 MHz. In
functional mode ``scan_en`` is held at 0. Chains 0 to 47 run through the
four slices, chains 48 to 67 hold the top's ``clk`` flip-flops and chain 68
its ``ring_clk`` flip-flops. No chain is longer than 400 flip-flops or
mixes the two clocks. The first stage of every synchronizer is not on a
chain.

7. Pins
=======

The pins sit on the edges listed below. The ECO revision moves only the
translation pins, in the same order.

======================  ===================  ==============
Interface               Base revision        ECO revision
======================  ===================  ==============
work requests           west                 west
register ring           west                 west
clocks, resets, scan    west                 west
translation             north, at east end   east
DMA read requests       east                 east
error completions       east                 east
======================  ===================  ==============

The block is about 494 um wide and 121 um high, with a channel of 10 um on
its east side that holds the translation pins in the ECO revision.

8. Hand-off views
=================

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
``rob_top.sdc`` and its mode files           constraints, common part and one file per mode
``rob_top.pins``, ``rob_slice.pins``         pin order along each edge, west to east and south to north
===========================================  ========================================================================

The register files have only a typical timing view, so every timing figure
through them, in these views too, is an estimate.

``make handoff-eco`` collects the views of the ECO revision in a folder of
their own. The slice's ECO revision is the base slice, so its netlist,
abstract and timing models are those of the base. The files that differ
from the base hand-off are listed below.

===========================================  ========================================================================
File                                         Content
===========================================  ========================================================================
``rob_top.gds``, ``rob_top.v``               the ECO block and its netlist after routing
``rob_top.pins``, ``rob_slice.pins``         pin order of both revisions, each line led by ``base`` or ``eco``
``changed_instances.txt``                    instances that the ECO added, resized, moved or removed, with their cells
``rob_top_eco.tcl``                          the ECO script, run on a copy of the routed base top
``rob_top_eco.sdc`` and its mode files       constraints with the ECO's port budgets, beside ``rob_top.sdc``
===========================================  ========================================================================

The ECO revision has no timing models or abstract of its own, because the
ECO hand-off does not build them. A chip that reads the top's Liberty has
only the base models, whose translation arcs leave out the wires to the
moved pins.

9. Power figures
================

Chip power and IR drop analysis should assume the macro figures below,
which the block's own IR drop analysis also uses.

=================  =====  =======  ============
Macro              Count  Each     Total
=================  =====  =======  ============
128x64 in slices   24     1.4 mW   33.6 mW
64x64 in slices    4      0.8 mW   3.2 mW
128x64 in top      2      1.4 mW   2.8 mW
all macros         30              39.6 mW
=================  =====  =======  ============

The block keeps its static IR drop within 3% per rail, of which 1% is
spent inside each slice and 2% in the top.
