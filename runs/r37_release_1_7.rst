.. ===========================================================================
.. r37_release_1_7.rst : release run of release 1.7
.. ===========================================================================

===========================================================
R37 Release 1.7
===========================================================

Release 1.7 adds derivative E192's three levels, recorded by run R36, to
the fourteen levels of release 1.6. Run R37 is its release run.

1. Release run
==============

The disk held 59 GB free before the run. A clean clone of ``1cca680``
ran ``make signoff SIGNOFF_ARGS=--release`` uninterrupted, then ``make
handoff`` (script of its own, 2026-12-26, UTC):

::

  01:57:47 clone 1cca680
  05:00:02 make signoff rc=0
  05:02:02 make handoff rc=0

The release run took 182 min 15 s and gave ``SIGNOFF PASS`` for all
seventeen levels, each with its record check passed against
``runs/signoff.csv``:

::

  SIGNOFF PASS rob_slice: 29 passed
  SIGNOFF PASS rob_top: 30 passed
  SIGNOFF PASS rob_slice_eco: 30 passed
  SIGNOFF PASS rob_top_eco: 31 passed
  SIGNOFF PASS rob_slice_a1: 30 passed
  SIGNOFF PASS rob_top_a1: 31 passed
  SIGNOFF PASS rob_top_eco_a1: 31 passed
  SIGNOFF PASS rob_slice_g1000: 29 passed
  SIGNOFF PASS rob_top_g1000: 30 passed
  SIGNOFF PASS rob_slice_g1000_a1: 30 passed
  SIGNOFF PASS rob_top_g1000_a1: 31 passed
  SIGNOFF PASS rob_slice_b0: 29 passed
  SIGNOFF PASS rob_top_b0: 30 passed
  SIGNOFF PASS rob_top_b0_eco: 31 passed
  SIGNOFF PASS rob_slice_e192: 29 passed
  SIGNOFF PASS rob_top_e192: 30 passed
  SIGNOFF PASS rob_top_e192_eco: 31 passed

Every own check passed: flat timing at ten builds (base, ECO, A1, ECO A1,
grade, grade A1, B0, B0's ECO revision, E192 and E192's ECO revision,
both modes and corners each), the scan shift simulation (81 of 81 chains
at each of ten), the four-state run (6 of 6 at each of ten), the target
and floorplan checks (39 of 39 six times and 41 of 41 five times), the
ECO checks (13 of 13 for the three ECO revisions) and their equivalence
proofs, the spare report of every level, the next table's mutant proof,
the 240 comparisons of the hand-off constraints with their sources
(largest difference 0.000 ps), B0's unit proofs and E192's (5 of 5
against B0). ``make handoff`` built ten hand-offs in 2 min: ``base``,
``eco``, ``g1000``, ``a1``, ``eco_a1``, ``g1000_a1``, ``b0``, ``b0_eco``,
``e192`` and ``e192_eco``.

Every final DEF of the release equals by md5 the one of its recorded
run: the fourteen levels of release 1.6 (20 DEFs with the metal-only
stage's bases) those of release 1.6's run R33, and E192's three those of
run R36. The record checks compare each level's figures with
``runs/signoff.csv``, which R37 did not change.

2. Continuous integration
=========================

``.ci/run`` on a clean clone of ``b48f994`` with an empty home folder,
alone on the machine's 15 cores, passed in 613 s (run R34's: 658 s on ``7004893``;
release 1.6's: 1,594 s). The commits from ``b48f994`` to the release commit change
documents and pictures only.
