.. ===========================================================================
.. r13_release.rst : release 1.0 sign-off of both revisions
.. ===========================================================================

===========================================
R13 Release 1.0 sign-off of both revisions
===========================================

R13 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
commit ``d32a27a`` with an empty ``build/``. It rebuilt the base revision
of both levels from the RTL of ``c1c2e64`` to GDS, built the ECO revision
on a copy of the routed base, ran the whole sign-off of all four
configurations under the release bars, and ran the project's own checks of
both revisions. The figures were recorded by R11 and R12 from the same
scripts, and the ``record`` check of every configuration found them within
its bounds. The later commits up to ``f8cbe21``, which is release 1.0,
change only documents.

Every level of both revisions is signed off:

::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's own checks all passed on both revisions.

=======================================  ==========================  ==========================
Check                                    Base                        ECO
=======================================  ==========================  ==========================
flat timing, func and shift, SS and FF   passed                      passed
scan shift through every chain           81 passed, 0 failed         81 passed, 0 failed
four-state check after reset             6 passed, 0 failed          6 passed, 0 failed
targets not measured by sign-off         39 passed, 0 failed         --
floorplan check                          35 passed, 0 failed         --
ECO checks against the base              --                          13 passed, 0 failed
equivalence with the RTL of c1c2e64      (placed slice in CI)        EQUIVALENT (exit 0)
proof of the slice's surviving mutant    passed                      same slice
=======================================  ==========================  ==========================

The layouts are those of R11 and R12, rebuilt byte for byte at the pinned
thread count, so the figures of those records hold for the release: base
setup +81.7 ps (slice) and +137.6 ps (top) at SS, hold +15.1 and +8.0 ps
at FF, static drops of 0.93% and 1.51%, and in the ECO top setup +35.8 ps
and hold +8.1 ps with no instance changed. ``make handoff`` then collected
the views of both revisions from this build.

A first release run from ``264f159`` passed the whole sign-off of all
four configurations under the release bars, and the base revision's own
checks, but never finished the ECO's flat timing. The ECO hand-off rule of
that commit named the ECO's parasitics files as its own targets, which
shadowed the flat timing rules for that folder, so the flat timing of the
ECO called make on itself without end and was stopped. The hand-off rule
now makes those files through the flat timing rules (``d32a27a``), and R13
ran from that commit.

Nothing was left out of the run. The sign-off command's DRC samples windows
of each die, as in every run, and the timing and power of the register
files and of the slices' views at the top are estimates.
