.. ===========================================================================
.. r03_placement_after_rtl_fixes.rst : placement after the RTL fixes
.. ===========================================================================

=================================
R03 Placement after the RTL fixes
=================================

The following changes were made after R02.

- The slice registers the one-hot of each pick and keeps its rotating mask
  in registers, so the ready mask is one gate and the find-first starts
  from registers.
- The top's arbiter grants from registered pairwise age order, the event
  counters carry between two 16-bit halves, and ``entry_freed`` gets a
  second register at each slice pin.
- The scan ports take the whole cycle at the functional period and 40% of
  the shift period, and the layout SDC gives ``scan_en`` eight functional
  cycles, since it changes only between shift cycles of 10 ns. The
  sign-off modes hold ``scan_en`` by case analysis and read neither.
- The top has 20 ``clk`` chains.

The figures before and after are listed below. All are placed, at SS, with
ideal clocks.

==============================  ==================  =============
Figure                          R02                 R03
==============================  ==================  =============
slice WNS / TNS (ps)            -34.9 / -161        +77.5 / 0
slice outline (um)              105.8 x 66.4        108.0 x 67.5
slice utilization               55.8%               55.8%
top WNS / TNS (ps)              -344.4 / -107,722   +94.1 / 0
top outline (um)                457.9 x 116.6       465.3 x 118.8
top overflow                    0                   0
top longest chain               671                 376
floorplan check                 34 of 35            35 of 35
==============================  ==================  =============

The slice's worst path is now a response into the per-entry faulted bits
(+77.5 ps), and the read-address family of the pick has more than
+190 ps. The top's worst path ends in the DMA output buffer's data
register (+94.1 ps). Placed slack moved by up to 100 ps between runs of
nearly the same netlist, so these figures carry that much noise.

The what-if run of the ECO moves the translation pins to the east edge in
the same order and sets the ECO's budgets (translation 52%, DMA 50%) on
the placed top without moving a cell. Its worst slack is +24.5 ps, with no
failing endpoint.

The clock tree, hold, routing and sign-off of both levels are not yet run,
so none of these figures is signed off. The register files have only a
typical timing view, so every path through them is an estimate.
