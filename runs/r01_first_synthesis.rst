.. ===========================================================================
.. r01_first_synthesis.rst : first synthesis and the entry count
.. ===========================================================================

==================================
R01 First synthesis of both levels
==================================

Both levels were synthesized at 1.176 ns against the SS libraries, with
every register kept under its RTL name. The slice then held its per-entry
flow numbers in flip-flops, and synthesis had removed the head-table
register file, which nothing read.

========================  =========  ==========  =======  ==========
Netlist                   Cells      Flip-flops  Macros   SLVT
========================  =========  ==========  =======  ==========
rob_slice, first          18,456     4,508       6        7.0%
rob_top (own logic)       17,730     8,209       2        5.2%
rob_slice, entry table    13,806     2,459       7        --
rob_slice, R03            15,151     2,773       7        3.2%
rob_top, R03              16,708     7,735       2        1.1%
========================  =========  ==========  =======  ==========

The plan sets ``ENTRIES`` to the value between 192 and 256 that comes
nearest to 20,000 cells a slice. Every count above is below 20,000, and
the count falls with fewer entries, so ``ENTRIES`` stays at 256, the most
that the fixed four descriptor macros hold. The slice comes out about
25% under the requirements' estimate, and no logic was added to reach it.

The head table had no reader, because the per-entry head bits already mark
each flow's head and the expected sequence number had no consumer. The
macro now holds each entry's flow number (design review row R3-1), which
removed 2,048 flip-flops and 256 clock gates and brought the seventh macro
back into the netlist.

The figures come from the synthesis report ``vt_mix.rpt`` of each run.
Synthesis estimates its own layout and reported the clock met at both
levels in every run.
