.. ===========================================================================
.. r14_spine_outline.rst : lowered spine, outline attempts and routing
.. ===========================================================================

===================================
R14 Lowered spine: outline attempts
===================================

The top's outline was lowered from a 51.3 um spine (die 118.8 um, 55,273
um2) to the height that the specification derives in its section on the
spine's height. The derivation was reviewed before the first layout
(design review rows R5-1 to R5-5). Its serious finding, that the busiest
cut lies over slice 2 and not in a channel, left 36.18 um as the lowest
height that the review's numbers allow only when M2 is counted. The
outline was therefore judged at global route, and the next step of 38.34
um was placed beside it. Each attempt ran the top from the floorplan in a
scratch clone of ``17b4782`` with the floorplan changes of ``d42dfde``,
on the slice and netlists of release 1.0. The router ran with 8 threads.

1. Attempts
===========

A1 placed and routed the 36.18 um spine with the macros moved 6.912 um
east and the west interface pins at 0.144 um. A2 placed the 38.34 um
spine (die 105.84 um, 49,244 um2) with the same changes. A3 is A1 with the
M6 straps counted from the north edge. The global route at placement and
the final figures of the flow are listed below, next to release 1.0.

=================================  ============  ============  ============  ============
Figure                             Release 1.0   A1, 36.18     A2, 38.34     A3, 36.18
=================================  ============  ============  ============  ============
die area (um2)                     55,273        48,239        49,244        48,239
first global route overflow        7,980 on      16,149 on     33,590 on     14,420 on
(tracks on edges)                  5,362         9,441         14,882        8,583
final global route overflow        0             0             0             0
tightest area at placement         117%          120%, over    117%, at      119%, over
                                                 macro 2       slice 1       macro 2
die above 100% at placement        2.3%          4.1%          4.9%          3.6%
setup at placement (flow)          +32.3 ps      +21.2 ps      +58.9 ps      -231.9 ps
detailed route violations          0             5             not routed    0
setup at SS, final stage (flow)    +137.6 ps     +134.0 ps     --            +153.9 ps
hold at FF, final stage (flow)     +8.0 ps       +6.7 ps       --            +7.7 ps
hold buffers                       1,157         1,055         --            see R15
=================================  ============  ============  ============  ============

The taller A2 was no easier to route than A1: its first global route was
twice as short of tracks, since its placement spread the spine's cells
further along the spine. Both ended with no overflow, so the lower outline
was carried on.

The worst path at A3's placement is ``scan_out[67]`` in the flow's
constraints (10% port budget at the functional period, ideal clocks).
That chain's last flip-flop lies at the east end of the spine, 440 um from
the pin. Timing repair after the clock tree buffers the wire, and the
final stage ends at +153.9 ps with scan ports included.

2. Violations of A1
===================

A1's detailed route left five M5 spacing violations:

::

  Violations left: 5 Metal Spacing on M5.
    1 at ( 410.88 103.42 ) - ( 410.90 103.49 ): pins or wires hemmed in by obstructions or supply wires
    ...
    1 at ( 454.08 103.42 ) - ( 454.10 103.49 ): pins or wires hemmed in by obstructions or supply wires

Each lies at a north-edge translation pin next to a VDD strap on M5, every
10.8 um. The M6 straps were counted from the south edge at 5.4 um, which
at 103.68 um put the top pair at 103.11 and 103.50 um, at the north edge,
and the M5 to M6 vias there hemmed in the pins' wires. In release 1.0 the
top pair stood 4.9 um below the edge. The M6 offset is now derived from
the die height so that the top pair keeps that distance (A3). A3's
detailed route and its check after fill ended with no violation.

3. Spine use of A3
==================

The spine-cut script found the busiest cut at 356.5 um, with 948 nets and
985 crossings (M2 270, M4 381, M6 334), 46.4% of the three layers'
tracks. Over the second macro 318 of the 394 crossings run on M6. The
global route before detailed routing had its tightest area at 106%, at
(37.6, 70.7) um next to the second macro, with no edge short of tracks.
The top's own cells fill 27.2% of the spine, 58.9% in its densest 20 um
(340 to 360 um) and 54.5% at the west end.

4. Sign-off of slack on A3
==========================

Before the closing run, ``signoff run --only slack,electrical`` timed A3
and the ECO revision built on it by the unchanged ECO script:

::

  PASS  slack        36 of 36 items passed, 157 s
  figures: period_ns=1.176 setup_slack_ns=0.15346 hold_slack_ns=0.007762        (rob_top)
  PASS  slack        54 of 54 items passed, 363 s
  figures: period_ns=1.176 setup_slack_ns=0.021163 hold_slack_ns=0.007777       (rob_top_eco)

The ECO's worst path is still ``xlt_req_ready`` into the request buffer's
clock gate (design review R4-4), now at +21.2 ps against +35.8 ps in
release 1.0. The pin stands 57.8 um up the east edge, beside slice 3,
where release 1.0 had it in the spine at 72.7 um. The ECO resized one
instance of 30,163 and changed no clock cell, and the ECO check passed
13 of 13 items. Nothing else was run on A3. The whole sign-off of the
committed outline is run R15.
