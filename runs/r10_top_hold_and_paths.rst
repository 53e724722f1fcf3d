.. ===========================================================================
.. r10_top_hold_and_paths.rst : top hold buffers, worst paths and supply drop
.. ===========================================================================

=====================================================
R10 Top hold buffers, worst paths and the supply drop
=====================================================

R10 reads the base layout of R08 class by class and changes what had a
cause in the floorplan or the clock tree. The flow scripts of both levels
were first reorganized, and the RTL (c1c2e64), the constraints and the
limits are those of R08. The figures below come from the final stage's
path report (``build/rob_top/reports/6_final_paths.rpt``, the flow's own
extraction) unless they are marked as the sign-off command's.

1. Shared clock-tree and routing steps
======================================

The steps that the two levels' clock-tree and routing stages repeated now
stand as procedures in ``flow/common/cts.tcl`` and ``flow/common/route.tcl``.
Both levels were rebuilt at 8 threads before and after the change. Every
stage database and DEF, ``final.def`` and ``final.v`` of both levels came
out byte for byte the same as those of R08, and so did every stage report.
Only the log line that names the clock net and the GDS date stamps differ.

======================================  ====================  ====================
Figure (stage reports)                  rob_slice             rob_top
======================================  ====================  ====================
final setup SS / hold FF (ps)           +69.5 / +15.3         +61.0 / +7.4
port buffers / hold cells at the tree   194 / 257             159 / 2,817
instances without fill and taps         17,439                29,709
detailed-route wire length (um)         179,644               388,876
DRC after fill                          0                     0
======================================  ====================  ====================

2. Supply drop
==============

With the locked limits as copied again, the top's power and IR checks run.
The top draws 207 mW with the slices' 46.75 mW each, and its static drop is
10.6 mV, 1.51% against its 2% share, so no grid change was made. The worst
VDD point is the sequencer's register file at the north-west corner
(18.0, 102.1), at 0.6894 V, where the M7 straps (0.544 um every 10.8 um)
meet the west end of the spine. The worst VSS points are the slices' own
supply pins (9.5 mV at slice 2).

The slice still reads 0.93% against its 1%. Its worst point is the west
side of register-file bank 0 at (22.4 to 23.4, 33.75), in the middle of the
slice's west edge, where R08 removed the M4 vias at the pin edges. Nothing
in this revision changes the slice, so its grid stays as it is, and its
0.07% of headroom is the figure to watch in any later change to the slice.

3. Hold buffers at the top
==========================

Each chain of hold buffers was classed by the worst hold path at FF through
its first buffer. Scan shift paths (a flip-flop's QN to the next one's SI)
took 2,236 of the 3,087 buffers. Of the 7,709 scan links, the 2,364 between
flip-flops on one leaf of the clock tree had no hold buffer at all, and the
4,885 between different clock gates or between a gate and the ungated tree
had 2,233. Chains were stitched by location alone, so most links crossed
from one gated branch to another, and each carried the skew between the
two branches and the derates on both, with no common path to credit.

The top's chains now keep the flip-flops of each clock gate in one run (the
group follows where its first member is reached, and the group of the
chain's last flip-flop goes last, so the chain still ends beside its port).
The slice has one clock gate and keeps its chains as they were.

========================  ===================  ===================
Class (start -> end)      R08                  R10
========================  ===================  ===================
flip-flop -> scan input   2,236                185
input port -> flip-flop   700                  908
flip-flop -> flip-flop    92                   10
ring inputs (ring_clk)    41                   42
other                     18                   12
total                     3,087 (235.4 um2)    1,157 (90.1 um2)
========================  ===================  ===================

The input class remains. An input's hold check counts from the registers'
mean arrival with the early derate, the register's clock takes the late
one, and the input has only its port buffer (about 20 ps at FF). With a
mean of about 300 ps at FF, the derates alone make about 30 ps, and the
register's hold time and the 8 ps of uncertainty come on top, so each input
bit needs three or four buffers while the constraints stay as strict.
Paths to and from the slices held 6 buffers in R08 and 2 in R10, and the
register files' pins none.

One more tree change was tried and not kept. Moving the clock gates of the
input registers up the tree (20 ps ahead of the mean at FF, within 35 ps at
SS) took the input class from 771 to 609 buffers, but the early registers
then needed 127 more on their own fan-out paths, and the total rose from
1,276 to 1,311.

The ten worst hold paths at FF before (R08) and after:

::

  R08   7.4 ps  flop -> scan  u_xlt_request.address_entry_q[29]/QN -> address_entry_q[206]/SI
        7.5 ps  flop -> scan  u_xlt_request.address_entry_q[31]/QN -> address_entry_q[203]/SI
        7.6 ps  flop -> scan  u_xlt_request.address_entry_q[8]/QN -> address_entry_q[115]/SI
        7.7 ps, 7.9 ps, 8.0 ps (3), 8.1 ps (2): the same class in u_xlt_request
  R10   8.0 ps  port -> flop  err_ready -> u_release_arbiter.u_err_buffer.tail_valid_q/D
        9.8 ps  flop -> scan  u_xlt_request.tag_entry_q[96]/QN -> tag_entry_q[29]/SI
       10.0 ps  flop -> scan  g_release[2].u_release_buffer.head_key_q[3]/QN -> head_key_q[6]/SI
       10.2 ps  port -> flop  ring_in_data[8] -> u_ring_node.in_data_q[8]/D
       10.3 to 10.9 ps        six more scan links inside one gate's group

4. Setup paths at the top
=========================

The ten worst setup paths at SS of R08 were limited as follows (span is the
distance between the two ends):

=========  =====================================================  ========  ==========================================
Slack      Path                                                   Span      Limited by
=========  =====================================================  ========  ==========================================
+61.0      wr_valid -> u_wr_skid.u_main_gate ENA                  91.5 um   port into a clock gate's enable
+76.2      wr_valid -> u_wr_skid.u_spare_gate ENA                 90.2 um   port into a clock gate's enable
+103.1     g_release[2] head_key_q[4] -> u_dma_buffer head_data   49.7 um   wire across the spine, arbiter select
to +116.3  (six more of the same start)                           to 96 um  wire across the spine, arbiter select
+111.9     wr_data[124] -> u_wr_skid.main_data_q[124]             146.0 um  port wire along the west edge
=========  =====================================================  ========  ==========================================

A clock gate is clocked before its registers by the depth of its own
subtree (about 200 ps at SS), so every input that drives a gate's enable
has that much less time than one that drives a flip-flop. The release-key
paths cross from a release buffer to the DMA output buffer. Both kinds are
set by the floorplan and the RTL's structure, and the route moved them by
up to 80 ps from build to build (R07 +140.4, R08 +62.9). In R10 the worst
is +137.7 ps (wr_valid into the spare gate's enable, 73 um), followed by
wr_valid into the main gate, a dispatch check, and the release-key paths
from +164.5 ps.

A placement region was tried for the interface registers of the ECO's
ports (the translation output buffer, the response input registers and the
DMA output buffer, 533 cells) in the last 95 um of the spine. With the
translation buffer alone the DMA input lost its margin; with both, the
global route overflowed by 789 tracks (27 edges short) at the north-east
corner, and detailed routing left 23 violations at the DMA pins. The
region was dropped. The ECO revision moves those registers itself.

The slack at SS of the paths to and from the ECO's ports, in the base
layout with the ECO revision's budgets (52% translation, 50% DMA) and the
pins where the base places them:

=====================  ========  ========
Ports                  R08       R10
=====================  ========  ========
translation inputs     +45.1     +79.1
translation outputs    +44.6     +97.6
DMA input              +53.6     +81.4
DMA outputs            +83.5     +104.2
=====================  ========  ========

5. Sign-off of the R10 top
==========================

A whole run of ``signoff/rob_top.toml`` on this layout passed 28 checks,
with setup +137.6 ps at SS, hold +8.0 ps at FF and 1.51% of static drop.
It failed only ``levels``, since no slice run had judged the slice GDS of
this build, and ``record``, whose figures moved. The closing run (R11)
rebuilds both levels from a clean checkout and records them.

::

  PASS  ir           2 of 2 items passed, 645 s
  PASS  drc          3 of 3 items passed, 828 s
  SIGNOFF FAIL rob_top (not signed off): 28 passed; failed: levels, record
