.. ===========================================================================
.. r15_r16_release_1_1.rst : closing and release runs of the lowered spine
.. ===========================================================================

==============================================
R15 and R16 Lowered spine, closing and release
==============================================

R15 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
``d42dfde`` (41 minutes). It rebuilt both levels to GDS, built the ECO
revision with the unchanged ECO script, signed off all four
configurations, ran every own check of both revisions, including the
comparison of the hand-off constraints with their sources, and recorded
``runs/signoff.csv`` (commit ``8d3993a``). Its top layout is byte-identical
to attempt A3 of R14, and its slice to release 1.0.

R16 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
``8d3993a`` (35 minutes), followed by ``make handoff`` (22 s). It is
release 1.1. Every level of both revisions is signed off:

::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed on both revisions: scan 81 of 81 chains, four-state
6 of 6, targets 39 of 39, floorplan 41 of 41, ECO checks 13 of 13, ECO
equivalence, the mutant proof, flat timing in both modes at SS and FF, and
24 comparisons of written hand-off constraints with their sources.

The figures of release 1.0 (R11, R12) and release 1.1 (R15) are listed
below, from the sign-off command unless marked.

====================================  ======================  ======================
Figure                                Release 1.0             Release 1.1
====================================  ======================  ======================
die                                   465.264 x 118.8 um,     465.264 x 103.68 um,
                                      55,273 um2              48,239 um2
spine height                          51.3 um                 36.18 um
busiest cut, M2, M4 and M6 (script)   974 crossings, 32.4%    985 crossings, 46.4%
                                      (334.5 um)              (356.5 um)
slice channel cuts (script)           551, 777, 771           540, 741, 840
top cells in the spine (script)       19.1%                   27.2%
top cell area                         4,600.3 um2             4,617.8 um2
top setup at SS / hold at FF          +137.6 / +8.0 ps        +153.5 / +7.8 ps
slice setup / hold                    +81.7 / +15.1 ps        +81.7 / +15.1 ps
flat setup / hold (own check)         +69.6 / +9.8 ps         +69.6 / +7.7 ps
top power at TT                       206.7 mW                206.7 mW
top static drop VDD / VSS             1.51% / 1.36%           1.34% / 1.36%
top hold buffers (flow report)        1,157                   1,077
ECO setup / hold                      +35.8 / +8.1 ps         +21.2 / +7.8 ps
ECO changed instances                 0 of 30,163             1 of 30,163 (resized)
ECO clock tree, pins, equivalence     unchanged, same order,  unchanged, same order,
                                      proved                  proved
====================================  ======================  ======================

The ECO's worst path is ``xlt_req_ready`` into the request buffer's clock
gate (design review R4-4). Its pin now stands beside slice 3, 14.9 um
lower than in release 1.0, and its margin fell from 35.8 to 21.2 ps. The
flat hold figure is the top's scan link at FF, as in the top's own report.

The pictures of both revisions' routed tops are ``doc/images/rob_top_routed.png``
and ``doc/images/rob_top_eco_routed.png``, drawn from the layouts of R15.
