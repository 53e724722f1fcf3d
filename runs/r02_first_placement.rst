.. ===========================================================================
.. r02_first_placement.rst : first placement of both levels
.. ===========================================================================

==================================
R02 First placement of both levels
==================================

The slice was floorplanned at 105.8 x 66.4 um (1.59:1, 55.8%) with its
seven register files in one row on the south edge, and placed with scan
flip-flops swapped in and stitched. The top placed four slice abstracts
along the south edge under a 50.2 um spine. Both ran at SS with ideal
clocks.

The slice met the stage goal of -59 ps, at -34.9 ps. Its six failing
endpoints were one path, from the last pick through the ready mask and the
rotating find-first to the read address of all six read ports.

::

  picked_entry_q[5] -> ready mask -> find-first -> g_bank[1].u_low/raddr_in[4]   -34.9 ps
  about 22 cells to 1,042 ps, then one driver across the macro row (56 ps of wire)

The top failed by -344.4 ps on clk, with 800 failing endpoints, for
three causes.

::

  u_slice3 -> scan_out[36]                                          -344.4
  release_buffer[0].head_key_q[1] -> dma_buffer.head_data_q[26]     -258.8
  event_counters.fault_q[0] -> fault_count_q[31]                    -243.8

The scan paths came from the layout SDC, which timed the scan ports of
slice 3, some 350 um from their west pins, at 40% of the functional
period. The arbiter compared the modular ages of four queue heads and then
fanned the grant out to a 128-bit select in one cycle, about 35 stages. The
event counter was a 32-bit increment in one cycle. A constraint fault also
gave ``scan_en`` an input delay on ``ring_clk``, so the ring-to-core bound
covered it (-1,575 ps) and the placer grew the top's cell area by 23%
buffering it.

The global route of the top ended with no overflow after six rounds. M4
carried 24.6% and M6 23.4% of their tracks, and the tightest area sat at
116% just above slice 0's release pins. This confirms the spine height of
the plan (design review DR-10).

The top's 7,375 ``clk`` flip-flops filled 11 chains with 671 each, over
the limit of 400, and the floorplan check failed on it.

The fixes are in R03.
