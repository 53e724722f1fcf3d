.. ===========================================================================
.. r18_grade_trials.rst : first layouts of the 1 GHz grade
.. ===========================================================================

=======================================
R18 First layouts of the 1 GHz grade
=======================================

R18 is the series of layouts that set the implementation of the speed
grade ``g1000``. Each built both levels to GDS from the grade's own
constraints (``make GRADE=g1000``), on eight pinned cores for the late
stages, and the decisive ones were timed by the sign-off command with
``--only slack,electrical,ir,power``. The whole flow of both levels takes
about three minutes, so each idea went through routing, where the register
files' clock branches can be measured on extracted wires. Placement is the
same in every trial, since the changes all lie in the clock tree stage.

The first trial ran before the grade's plan (specification, section 12)
was written and reviewed. Its figures are listed below, but the plan's
budgets are read from release 1.1's reports, as the plan states.

1. Trial A, the release flow at 1.0 ns
======================================

Synthesis at 1.0 ns took the slice from 15,144 to 15,030 cells, with 8.1%
of them SLVT against 3.2% at 1,176 ps, and the top's own logic from 16,708
to 16,625 cells, with 1.6% SLVT. Both netlists met 1.0 ns by the
synthesis estimate, by 5 and 6 ps. Placement gave +28.8 ps in the slice.
The top's placement, with ideal clocks against the slices' timing views,
missed by 532 ps at ``scan_out`` ports that a slice's chain drives, as the
base did (R14), and these paths close once the tree is built.

Every stage routed with no violation, and both levels met timing in
sign-off (slice +52.6 ps and +10.8 ps, top +90.2 ps and +8.1 ps), as did
flat timing (+43.1 ps and +5.1 ps). The project's target check failed on
one item:

::

  FAIL slice: clk register files 25.2 ps ahead of the flip-flops at ff (50 +- 10 ps)

The grade's slice tree came out with 61 buffers against the base's 110,
and its flip-flops' clock at 207 ps at SS and 108 ps at FF against 232 and
121 ps. The register files' branch is sized to lead at the slow corner,
where it stood at 48.4 ps, and its lead shrinks with the corner faster than
the tree's. Sized at the fast corner instead, its largest useful buffer
gave only 31 ps there.

2. Trials B, a delay ahead of the slice's tree
==============================================

A buffer between the clock port and the tree's root delays every
flip-flop and leaves the branch, which joins the port's net, as it is.

=========================  ==============  ==============  ==============================
Trial                      Slice lead, FF  Slice drop VDD  Top
=========================  ==============  ==============  ==============================
two BUFx2 on one load      --              --              not built: only the first
                                                           load of the port's net was
                                                           delayed, the slice's skew
                                                           rose to 56.8 ps (SS) and
                                                           setup missed by 7.9 ps
two BUFx2 on the net       68.3 ps         --              not built
one BUFx2                  56.5 ps         1.17%           flops at 540 ps (SS), lead
                                                           47.1 ps (FF)
one BUFx4                  53.8 ps         1.16%           flops at 526 ps, lead 44.0 ps
one BUFx4, no BUFx24       53.5 ps         1.08%           flops at 641 ps, lead 37.2 ps
=========================  ==============  ==============  ==============================

The delay made every slice register's clock 42 to 57 ps later at SS, and
the top's tree, which balances the slices' insertion delay, came out 526
to 641 ps deep at SS, against 459 to 465 ps without it. In the last trial
the top's own register files led its flip-flops by 37.2 ps at FF, below
the target.

Two faults of the top's flow showed up on the way. The first trial's top
tree passed a net 433 ps deep beside the sequence register files, the
branch took that net as its tap with a single delay stage, and the
routing stage, which cut that stage, then failed on a chain of one stage.
The tap must now stand in the first half of the tree, and the routing
stage sizes a chain of one stage. With both fixes the base's top is built
byte for byte as before.

The slice's worst drop lies at the pin buffer of descriptor bank 0's high
half, at (22.9, 33.75) um, where a short row ends at the macro's pin edge.
The largest branch buffer (``BUFx24``) took it to 1.17% of the 1.2% limit,
and leaving that size out brought it to 1.08%.

3. Trial C, an SLVT branch
==========================

The branch's head and pin buffers are SLVT in the grade, sized at the fast
corner, and the largest size is left out. The slice's tree is that of
trial A.

=============================  ====================  ====================
Figure                         Trial A               Trial C
=============================  ====================  ====================
slice setup / hold, sign-off   +52.6 / +10.8 ps      +62.8 / +10.1 ps
slice lead at FF / SS          25.2 / 45.9 ps        42.2 / 92.5 ps
slice drop VDD / VSS           1.12% / 1.00%         1.15% / 1.10%
slice power at TT              54.77 mW              54.77 mW
top setup / hold, sign-off     +90.2 / +8.1 ps       +44.4 / +8.8 ps
top lead at FF                 42.6 ps               47.1 ps
flat setup / hold (own check)  +43.1 / +5.1 ps       +36.5 / +9.1 ps
target check                   38 of 39              39 of 39
=============================  ====================  ====================

An SLVT head with the base's pin buffers gave only 35.6 ps at FF, so both
stages of the branch are SLVT. Trial C is the grade's implementation. Its
slice drop of 1.15% leaves 0.35 mV of the limit, at the same pin buffer,
and the record's whole sign-off runs (R19) judge it.

Not measured: the power and drop of the top in the trials, which R19
gives for trial C alone.
