.. ===========================================================================
.. r39_record.rst : record run of every level on the repaired RTL
.. ===========================================================================

===========================================================
R39 Record run of every level
===========================================================

Run R39 lays out and signs off every level on the repaired RTL of run
R38, from clean clones, with ``--record``, so that ``runs/signoff.csv``
holds the new figures. Its timing and power figures are the sign-off
command's; figures on the register files' typical-only view, and every
power and drop figure, are estimates.

1. The run
==========

A clean clone of ``d9e874b`` ran ``make signoff SIGNOFF_ARGS=--record``
at 16:31 (UTC, 2026-12-26) and stopped at the first level: ``rob_slice``
failed its static drop, VSS 1.001% against 1% (7.01 mV at a buffer in
the middle of the slice). The slice's M5 straps went from a pitch of 5.4
to 2.7 um (``6456e70``), which gave 0.546% and 0.532% on a trial layout,
and a clean clone of ``0ff36d7`` started ``make signoff
SIGNOFF_ARGS=--record`` again at 16:52. That run passed the base, its own
checks and the ECO revision's two levels with their checks, and stopped
at 17:41 at the ECO top's equivalence proof (section 3). The rest of the
``signoff`` recipe ran from the same clone line by line, going on after a
failure (``check-handoff-sdc``, then the lines of ``signoff-a1``,
``signoff-grade`` with its A1 levels and ``signoff-b0``, as the Makefile
lists them), and E192's lines of ``signoff-e192`` ran from a second clean
clone of ``0ff36d7``, beside it from 18:50, to finish within the session.
Every level was laid out once, from its own RTL, by the flow of
``0ff36d7``. The commits after ``0ff36d7`` change documents, the pending
list and the records only.

TIMES

2. Results
==========

The sign-off command's verdict and main figures of each level are listed
below (setup at SS, hold at FF, power at TT on the workload, worst static
drop of VDD and VSS, cells after synthesis, mutants caught).

TABLE

Every level meets the datasheet's figures in the bench: one request and
one release a cycle (1.0000), head latency 8 cycles, chain gap 2 cycles,
0.9998 releases a cycle with all traffic in one slice. Coverage is 100%
of lines and branches at every level.

Flat timing across both levels, worst setup at SS and hold at FF in mode
``func``, in ps:

FLAT

3. Own checks
=============

OWN

4. Misses
=========

MISSES

5. Continuous integration
=========================

``.ci/run`` on a clean clone of ``de4f871`` with an empty home folder
passed in 1,573 s, with three jobs of three cores while the record run
took the other cores. The commits from ``0ff36d7`` to ``de4f871`` change
documents only.

6. Not run
==========

* No release run: the record run is not uninterrupted, and three
  checks miss (section 4).
* The power runs on the bench's ``fill`` and ``faults`` runs, the probes
  of the metal-only stage and ``make model`` (which fails on review row
  R13-1, run record R38) were not run with the record run.
