.. ===========================================================================
.. r35_e192_findings.rst : four findings on derivative E192 as built in R34
.. ===========================================================================

===========================================================
R35 Findings on derivative E192
===========================================================

A read of run R34's result left four points open on derivative E192: a
read in its RTL that is unknown for some index values, 212 hold buffers
on one slice's outputs, the ECO top's static drop, and the top's power on
the bench's ``fill`` and ``faults`` runs. Run R35 traced each to its
cause on R34's databases and tried each fix; run R36 (its own record)
recorded the changed levels. Timing figures below are the flow's own
timer unless a sign-off run is named; a figure at the top that rests on
the slice's timing view, and every power and drop figure, is an
estimate (register files on their typical-only view).

1. Unknown reads in E192's RTL
==============================

E192 reads its 192-bit entry vectors ``linked`` and ``faulted`` at the
registered 8-bit pick index. For the index values 192 to 255, which no
run reaches, such a read is unknown in the RTL and any value in a
netlist. With every unknown of the RTL free, as at every other level,
the equivalence checker ended undecided on the placed slice (R34,
section 9), and E192 alone ran with the RTL's unknowns taken as
don't-care.

The change (``416de2b``) reads both bits through copies padded with zeros
to the entry field's 256 values, as the response's read of
``allocated`` and ``responded`` already was (specification, section
17.4). The other indexed reads of the slice were read in the RTL: the
next-pointer and entry-table lanes are part-selects that stay inside
64 bits for every index, and the flow vectors are 256 bits wide at an
8-bit flow. The setting of don't-care for E192 was taken out
(``2528e9b``).

==========================================  ===================  ===================
Check (placed slice against its RTL)        R34's RTL            changed RTL
==========================================  ===================  ===================
RTL's unknowns free                         undecided (exit 2)   equal (exit 0)
RTL's unknowns free, one AND2 made OR2      --                   not equal (exit 1)
unit proofs against B0 (entries 0 to 191)   5 of 5               5 of 5
==========================================  ===================  ===================

The unit proofs (find-first at 192 and 256, free list, pick, entry
state) ran against B0's units with ``make REV=e192 prove-e192`` in 2 min
(k-induction at depth 4 to 6). The failing check used a copy of the
placed netlist with its first AND2x2 made an OR2x2.

Synthesis and the slice's named paths, R34's layout against the changed
RTL's, each built by the same flow (``flow/slice/path_report.tcl``,
worst setup slack at SS in ps):

==================================  ==============  ==============  ==============  ==============
Item                                R34, placement  changed,        R34, final      changed, final
                                                    placement
==================================  ==============  ==============  ==============  ==============
cells after synthesis               12,708          12,690          --              --
RVT / LVT / SLVT cells              11,898 / 326    12,110 / 373    --              --
                                    / 477           / 200
chain walk loop                     224.6           150.2           128.8           142.5
find-first into the pick's select   274.8           101.2           97.8            104.8
find-first into the pick's masks    299.4           111.2           119.9           121.0
free list                           202.6           96.2            100.4           105.4
whole slice                         134.8           88.3            79.6            104.0
==================================  ==============  ==============  ==============  ==============

The placement figures are estimates before the tree, and synthesis chose
another mix of thresholds for the changed netlist; after routing every
named path has at least as much slack as in R34. The derived outline is
unchanged (101.520 x 63.180 um).

2. Hold buffers on slice 2's outputs
====================================

R34's top held 212 hold buffers between slice 2's release outputs and
its release buffer's spine registers, 10 at slice 1, none at slices 0
and 3, and one in B0's top (a forward trace from each slice's 155
release output bits; 100 of the 212 from the tree stage's repair, 112
from the two at routing). The tree stage was run again on R34's and
B0's placements with its hold repair left out, and each slice's 167
release paths were timed at FF on placement wires. Specification
section 17.8 gives the table. The capture clock and the slices' shared
timing view are not the cause; the cause is placement with the launch
clock: slice 2's spine registers stand on its release pins (registers at
x 266.6 to 325.0 um, pins at 274.1 to 311.3 um), so 113 of its paths
have less than 5 ps before the register, and the tree reached slice 2's
clock pin 8 to 10 ps earlier at FF than slices 1 and 3 (189.6 against
197.4 and 199.3 ps), though balanced at SS.

Trials on R34's placement, tree to final (4 threads):

================================  =============  =============  =============  =============
Figure (flow's final report)      R34, rebuilt   all slices     slice 2        measure
                                                 to the         alone to the   taken
                                                 latest at FF   latest at FF
================================  =============  =============  =============  =============
hold buffers at slice 2           212            70             181            0
hold buffers at slice 1           10             0              21             19
hold buffers in the top           1,395          1,290          1,445          1,091
setup at SS                       +134.1 ps      +99.7 ps       +29.7 ps       +33.8 ps
hold at FF                        +9.7 ps        +10.0 ps       +9.5 ps        +9.2 ps
slice 2's clock pin at FF / SS    174.3 / 327.4  182.5 / 341.1  180.8 / 341.7  205.0 / 385.4
================================  =============  =============  =============  =============

The rebuilt R34 gave R34's final DEF byte for byte. The measure taken
(``248cff8``) times each slice's outputs for hold at FF after the tree
and gives a slice that misses 20 ps up to three BUFx4 in front of its
clock pin; on R34 it took two at slice 2.

The setup loss was traced on the worst path of the measure's trial
(``g_release[2]``'s ``head_key_q[2]`` to ``g_release[3]``'s
``head_key_q[8]``). Its clocks and its cells at the tree stage are as in
R34; its data path grew from 857.1 to 1,028.2 ps in the setup repair at
global route. The two new cells change the global route of the tree's
upper nets (one net from 84.9 to 166.4 um of guides), on which the top's
flip-flops arrive 15.0 ps later at SS; the port budgets follow a
reference register, so the only paths that fail at global route, from
``scan_en`` to the ring node's scan enables, start later and fail by
39.9 ps in place of 16.4 ps. The repair then took another course: its
hold step's result was taken back, and its last pass traded speed for
area (SLVT cells 611 to 249). The same paths pass by about 150 ps after
extraction. Moving one unrelated inverter by 3 um left the figures as
they were (+132.5 ps). This points at the route stage's repair, which
acts on ports timed on estimated clocks, as open for every level; it was
not changed, since that would change the released levels.

3. Static drop of the ECO top
=============================

The top's grid near the north edge is the same in E192 and B0, shifted
with the die: the 228 north pins on M5 at a 0.24 um pitch end 2.532 um
from the east edge in both, ten M5 strap pairs fall inside the pin row
and end short of it (the route stage cuts their VDD straps back to 0.49
um below the edge), and the M6 and M7 straps reach the rails only
through the M5 stacks. The two rails at the north edge therefore have no
via stack over 59.4 um (E192: x 378.49 to 437.89 um; B0: 405.49 to
464.89 um); the next rail down has one at every strap. Neither the
narrower die nor the pin span changes this; the strap rule is at fault
in every top.

In E192's ECO top the 25 translation drivers in those two rows are
resized to BUFx6f, raising the rows' power from 7.6 to 27.6 uW, with
the worst point 18.6 um from the west feed. B0's ECO top in release
1.6's run (R33) had 0.47% at slice 2, with its top-row cells below that;
the base's ECO top had 1.53% in the same rows in release 1.1
(specification, section 8.4).

The fix (``ead40f8``) keeps cells out of the two rows under the pin row,
from one strap pitch west of it to the east edge, by five placement
blockages between the rows' taps and end caps (a single blockage over
the area failed the placement check on five fixed taps). On R34's
placement, rebuilt from the grid with the fix:

======================================  ===================  ===================
Figure                                  R34's ECO top        with the fix
======================================  ===================  ===================
worst VDD drop, sign-off (R34)          1.31% at a driver    --
                                        in the top row
worst VDD / VSS drop, own map, each     1.63% / 0.65%        0.46% / 0.43%, at a
slice at 14.29 mW                                            register file
worst VDD / VSS drop, sign-off's power  --                   0.46% / 0.43%
and ir checks, slices left out
ECO top setup / hold, flow's report     +38.6 / +9.7 ps      +33.8 / +6.7 ps
router violations, antenna              0                    0
floorplan check, ECO checks             41 of 41, 13 of 13   41 of 41, 13 of 13
======================================  ===================  ===================

The own map (``analyze_power_grid`` on the sign-off's instance powers)
agrees with the sign-off at the register file and reads higher at the
end-fed rails. With the rows blocked, the drivers sit in the row below,
whose rails have a stack at every strap. With ``TOP_PIN_ROWS`` unset the
changed grid script gives B0's and A0's floorplans with grid byte for
byte, and B0's levels rebuilt from synthesis to the ECO top gave release
1.6's final DEFs byte for byte.

4. Power of the top on ``fill`` and ``faults``
==============================================

A top's power run counts each slice with the figure of the slice's own
whole run, where that run's report says PASS on the slice's GDS as the
top reads it; otherwise the slice counts by its Liberty, which carries no
power, and the run's note lists ``rob_slice`` among the macros counted by
Liberty alone. Each GDS carries the time it was written. R34's power runs
on ``fill`` and ``faults`` ran in the working tree after its record
clone's runs, with the record clone's slice report beside the working
tree's own slice GDS, so the slices counted as zero. The command does what
its help says; the runs were invoked where no slice run matched.

====================================  ==============  ==============
Run (``make power-runs``), top         R34's runs      same layouts,
                                                       matched slice run
====================================  ==============  ==============
``fill``                               6.92 mW         64.08 mW
``faults``                             8.77 mW         65.92 mW
====================================  ==============  ==============

With the matched slice run each slice counts with its sign-off
workload's 14.29 mW, so the block figure is the top's own part plus four
such slices, as in B0's table (R32). ``make power-runs`` now fails a top's
run whose log does not say that each slice counts with its own run
(``5f95a86``); it failed on B0's top in the working tree, whose slice
report judged another GDS (7.18 mW).
