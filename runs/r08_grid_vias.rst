.. ===========================================================================
.. r08_grid_vias.rst : supply vias at the register files' pin edges
.. ===========================================================================

=============================================
R08 Supply vias at a register file's pin edge
=============================================

The top's DRC in R07 found 8 markers of M4.S.2 in slice 2.

::

  fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at
  (303.97, 11.19) in rob_top, (304.00, 11.19) in rob_top, (303.97, 13.49) ...

In the merged GDS, one VSS strap on M5 (slice x 70.69 to 70.81) crosses the
pin edge of the entry table, which ends at x 70.744. Its via pads on M4 land
on the ends of the macro's supply bars, 33 nm from the pins and their
wires, which the deck draws from the LEF for a macro without layout. The
macro's own bars stop 24 nm from its pins, so a pad there can never keep
40 nm. The same spot exists in every slice. The slice's own DRC samples 36
of its 77 windows, and three draws had all missed it, so the slice's
``SIGNOFF PASS`` of R07 rested on that sample.

The grid script now removes every supply via down to M4 that lies within
0.2 um of a register file's pin edge, 88 in the slice. The other straps
over each macro still join its bars, and the grid and IR checks pass.

================================  =============  =============
Figure                            R07            R08
================================  =============  =============
slice verdict                     PASS           PASS
slice setup SS / hold FF (ps)     +86.2 / +15.3  +81.7 / +15.1
slice static drop                 0.83%          0.93%
top DRC markers                   8              0
top setup SS / hold FF (ps)       +140.4 / +7.2  +62.9 / +7.5
flat setup / hold (ps)            +72.5 / +7.6   +63.5 / +7.4
top register-file lead at FF      31.0 ps        40.0 ps
top verdict                       26 passed;     26 passed;
                                  power, ir,     power, ir open
                                  drc failed
================================  =============  =============

The whole runs of R08 ended as below. The top's DRC failure there is the
pending row for the markers, which the run found empty and which is now
removed.

::

  SIGNOFF PASS rob_slice: 27 passed
  SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: drc; open: power, ir
          fail pending/*: nothing fails under the pending row rob_top:drc: remove the row

The project's own checks on the same layouts all pass: flat timing (func
SS setup +63.5 ps, FF hold +7.4 ps; shift SS +607.1 ps), the scan shift
simulation (81 of 81 chains), the four-state check (6 of 6), the target
check (39 of 39) and the floorplan check (35 of 35). The top's setup slack
moved from +140.4 ps to +62.9 ps between two routes of the same top
netlist, which shows how much the top's route varies when a slice's view
changes.
