.. ===========================================================================
.. r21_r24_release_1_3.rst : spare cells in every level and release 1.3
.. ===========================================================================

==============================================================
R21, R22 and R24 Spare cells in every level, release 1.3
==============================================================

Release 1.3 carries spare-cell islands in every level of every build
(specification, section 13). R21 is the first layout and whole sign-off
with the islands, in the working tree. R22 is the recorded run of the
release's sources from a clean clone, and R24 the release run. R23, the
metal-only stage on the probe changes, has its own record
(``r23_metal_probes.rst``).

1. Insertion, judged before routing (R21)
=========================================

The islands are created in the placement stage after the first global
placement (``flow/common/spares.tcl``). The first slice placement put the
five islands meant for the spaces between and beside the register files
above them instead, because macros cut the rows in segments that the
placer of islands read as one row. With the segments kept apart, the
three pin channels' partial blockages then stopped ``check_placement``
(DPL-9532, 48 fixed cells under a blockage), so the blockage of each
channel leaves a band of eight rows at mid height for its island. Two of
the top's islands whose targets fell within the windows around the
busiest cuts first landed at the foot of the spine, 30 um away, and the
windows are now blocked ranges of the row search.

The islands were judged at placement and global route against release
1.2's layouts (R20), on the flow's own figures. The overflow is that of
the global route ahead of detailed routing. The top's global route at
placement overflowed nowhere in either release.

=======================================  =====================  =====================
Figure (flow's estimate)                 Release 1.2 (R20)      With islands (R22)
=======================================  =====================  =====================
slice utilization at placement           59%                    60%
slice setup at SS, placement             +155.7 ps              +7.3 ps
slice setup at SS, global route          +4.5 ps                -0.1 ps (repaired)
slice overflowing GCells, routing        150                    465
top utilization at placement             71%                    71%
top setup at SS, placement               -231.9 ps              +60.0 ps
top setup at SS, global route            -25.5 ps               +11.3 ps
top overflowing GCells, routing          149                    623
=======================================  =====================  =====================

Both levels then routed with no violation at the router's check. The
overflow of the global route rose at both levels. In the slice it lies on
M6 (397 of 465 GCells), and the tightest area, 107% of what detailed
routing can fill, is at (29.6, 10.3) to (31.9, 12.5) um, next to the
register file at 29.3 um.

2. What the islands changed (R21)
=================================

The first whole sign-off of the spared layouts failed the slice's
electrical check:

::

  FAIL  electrical
        slew/func/SS: 16 pins over; worst rsp_addr_q[49]$_DFF_P_/SI 0.4066 ns (at most 0.32), rebuffer123/A 0.4061 ns (at most 0.32)

The violators are scan links from flip-flops that also drive logic, on
chains whose order changed with the spare flip-flops. No repair after
placement reached them. Slew and load repair now runs on the slice's
global routes (10 inserted buffers), and the slice signed off. The same
repair on the top's global routes inserted 5,983 buffers, mostly for
nets into the slices and long wires that break no limit, and took the
top's setup at sign-off from +153.5 ps (release 1.2) to +83.5 ps. Two
trials of the top's routing stage then followed from the same clock
tree: with the repair at no margin it inserted 8,277 buffers (flow setup
+58.4 ps), and without it the flow's final report showed no slew or load
violation and ``signoff run --only slack,electrical`` passed (setup
+139.3 ps, hold +9.0 ps). The top routes without that repair.

The slice's tree came out about 16 ps earlier at FF with 40 more sinks,
and the register-file branch, sized at SS, then led the flip-flops by
only 30.2 ps at FF (target 50 ps within 10 ps). The branch is now built
of SLVT buffers and sized at FF in the base, as in the grade, and leads
by 45.3 ps (flow) and 42.8 ps (target check).

R21 otherwise gave ``SIGNOFF PASS`` for both base levels and both ECO
levels and passed every own check of the base and the ECO revision. It
was stopped before the grade, since the top's routing stage changed.

3. Recorded run (R22)
=====================

R22 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
``29e3fa0``, the commit that holds release 1.3's sources. A first attempt with ``--record --release`` together stopped
at once, since the sign-off command writes the record only in a run of
its own. Both base levels and both ECO levels passed, with every own
check, and both grade levels passed, but the grade's flat timing then
failed on hold at SS:

::

  flat_timing: func   ss  hold   WNS     -3.3 ps  TNS       -6.1 ps
  u_wr_skid.spare_data_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  702.8  699.4   -3.3 (VIOLATED)

The path runs from the input ``wr_data[10]`` through four hold buffers
into the write skid buffer, whose clock comes through its clock gate.
Flat timing takes the port delay's reference register from both levels,
and read the path 8.4 ps worse than the top alone (+5.1 ps at sign-off).
The grade's top now keeps 15 ps of hold margin in its last repair
(``e782ad2``, the base unchanged), which took 132 hold buffers there. In
the same clone, brought to ``e782ad2``, the grade's levels were laid out
again from their floorplans and ``make GRADE=g1000 signoff-grade
SIGNOFF_ARGS=--record`` passed: flat hold +7.0 ps at FF and +9.1 ps at
SS. The recorded figures (``runs/signoff.csv``, commit ``f65af89``) are
those of the base and ECO levels from the first part and of the grade's
levels from the second:

::

  SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rob_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rob_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: scan 81 of 81 chains and four-state 6 of 6 on
the base, the ECO revision and the grade, targets 39 of 39 and floorplan
41 of 41 on the base and the grade, ECO checks 13 of 13 (0 of 19,527
slice and 1 resized of 31,001 top instances changed), the ECO equivalence
(``Verdict: EQUIVALENT (exit 0)``), the mutant proof, flat timing in both
modes at SS and FF on all three, the spare report on every level, and
all comparisons of written hand-off constraints with their sources,
block-level and flat (for example ``base func ss agrees on 18014 lines,
largest difference 0.000 ps``).

The spare report gave, on the base levels:

::

  spare_report: PASS rob_slice: 280 spares in 20 islands, 1.58 % of 17758 standard cells (1.49 % of area), farthest cell 13.889 um, 99th percentile 11.655 um, 280 free
  spare_report: PASS rob_top: 420 spares in 30 islands, 1.58 % of 26619 standard cells (1.14 % of area), farthest cell 21.817 um, 99th percentile 19.360 um, 420 free

The report was seen to fail on bad inputs before it joined ``make
signoff``: on a slice DEF with an island short of its XOR2 (``island i05
has 0 xor2, the mix asks 1``), with the islands west of 30 um removed
(``hold3684 lies 40.861 um from the nearest island, over 25.0 um``), with
an unknown master and with an unparsed line, and on release 1.2's DEFs,
which hold no spares (``no spare cells found``).

4. Release 1.2 against 1.3
==========================

The levels of both releases are compared below, from the sign-off command
(release 1.2: R15 for the base and the ECO revision, R19 for the grade;
release 1.3: R22) unless marked. Standard cells leave out fill, taps and
decap. Power and drop rest on the register files' typical-only view and
are estimates.

=================================  =====================  =====================
Figure                             Release 1.2            Release 1.3
=================================  =====================  =====================
slice setup / hold                 +81.7 / +15.1 ps       +99.8 / +11.7 ps
top setup / hold                   +153.5 / +7.8 ps       +139.3 / +9.0 ps
flat setup / hold (own check)      +69.6 / +7.7 ps        +90.1 / +9.5 ps
ECO top setup / hold               +21.2 / +7.8 ps        +18.6 / +9.0 ps
ECO flat setup / hold              +11.0 / +7.7 ps        +2.1 / +9.5 ps
grade slice setup / hold           +62.8 / +10.1 ps       +41.6 / +12.0 ps
grade top setup / hold             +90.2 / +9.6 ps        +75.5 / +13.5 ps
grade flat setup / hold            +49.4 / +8.9 ps        +29.7 / +7.0 ps
slice standard cells / spares      17,432 / 0             17,758 / 280
top standard cells / spares        25,781 / 0             26,619 / 420
grade slice / top cells            17,657 / 26,402        17,925 / 28,145
slice / top cell area              2,377 / 4,618 um2      2,402 / 4,733 um2
slice / top utilization            60.6% / 71.5%          61.0% / 71.7%
slice / top hold buffers           577 / 1,077            411 / 986
grade slice / top hold buffers     471 / 1,319            415 / 2,512
slice / top SLVT (own check)       0.3% / 2.7%            0.7% / 2.9%
grade slice / top SLVT             1.5% / 8.2%            1.2% / 11.0%
power at TT, slice / block         46.75 / 206.7 mW       46.76 / 207.1 mW
grade power, slice / block         54.77 / 242.3 mW       54.90 / 243.3 mW
drop slice VDD / VSS               0.93 / 0.88%           0.87 / 0.88%
drop top VDD / VSS                 1.34 / 1.36%           1.34 / 1.36%
grade drop slice, VDD / VSS        1.15 / 1.10%           0.98 / 1.00%
grade drop top, VDD / VSS          1.57 / 1.59%           1.58 / 1.59%
busiest spine cut (script)         46.4% at 356.5 um      44.7% at 297.5 um
grade busiest spine cut            50.8% at 316.5 um      50.7% at 349.5 um
longest chain, slice / top         232 / 376              235 / 379
=================================  =====================  =====================

The base slice's setup margin grew by 18 ps. The base top lost 14 ps of
setup margin and the grade's top 15 ps, and the grade's slice 21 ps, on a
pick path (``u_pick.picked_select[112]`` to
``picked_select[146]``), whose cause was not traced further. The ECO
revision's flat setup margin fell to +2.1 ps. The grade's top took 2,512
hold buffers for its 15 ps margin.

The pictures of the spared levels are ``doc/images/rob_slice_routed.png``
and ``rob_top_routed.png`` (base), ``rob_top_eco_routed.png`` and the
grade's ``rob_slice_g1000_routed.png`` and ``rob_top_g1000_routed.png``,
with the islands outlined in magenta.

5. Release run (R24)
====================

R24 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
``f65af89`` (73 minutes), followed by ``make handoff`` (34 s). It is
release 1.3. Every level of both revisions and of the grade is signed
off under the release bars:

::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: scan 81 of 81 chains and four-state 6 of 6 on
each of the base, the ECO revision and the grade, targets 39 of 39 and
floorplan 41 of 41 on the base and the grade, ECO checks 13 of 13, the
ECO equivalence, the mutant proof, flat timing on all three, the spare
report on all six levels, and 72 comparisons of written hand-off
constraints with their sources (block-level and flat, each with a
largest difference of 0.000 ps). The final DEFs of every level are byte
for byte those of R22, so R24's figures are the recorded ones. ``make
handoff`` built ``build/handoff/base``, ``eco`` and ``g1000``, each with
the six flat-resolved constraint files of its top. ``.ci/run`` from a
clean clone of ``a98c32f`` with an empty HOME passed in 11 minutes 11 s,
beside R24.

6. Not checked
==============

- The islands' positions were set before the review of section 13, and
  the review's open rows (R7-1 to R7-8) are not acted on in release 1.3.
- The slice's placement estimate of setup fell from +155.7 to +7.3 ps
  with the islands, and the cause was not traced. The routed slice gains
  margin.
- The grade's record was written in the clone of ``29e3fa0`` after it was
  brought to ``e782ad2``, with the grade's levels laid out again there,
  not in a fresh clone. R24 repeated every level from a clean clone and
  gave the same DEFs.
