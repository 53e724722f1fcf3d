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

The runs, with their start and end (UTC):

::

  16:31:36  clone d9e874b, make signoff       stopped 16:40:21 (rob_slice: ir)
  16:52:33  clone 0ff36d7, make signoff       stopped 17:41:03 (equiv-eco)
  17:51:16  same clone, the recipe's lines    A1, the grade, B0
  18:50:55  second clone of 0ff36d7           E192, done 19:38:49


2. Results
==========

The sign-off command's verdict and main figures of each level are listed
below (setup at SS, hold at FF, power at TT on the workload, worst static
drop of VDD and VSS, cells after synthesis, mutants caught).

==================  =======  ==========  =========  ==========  =========  =====  ========
Level               Verdict  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)   Cells  Mutants 
==================  =======  ==========  =========  ==========  =========  =====  ========
rob_slice           PASS     +118.6      +11.3      46.81       0.55/0.53  15763  28 of 30
rob_top             PASS     +21.2       +7.1       208.09      1.34/1.36  20808  27 of 30
rob_slice_eco       PASS     +118.6      +11.3      46.81       0.55/0.53  15763  28 of 30
rob_top_eco         PASS     +23.5       +7.0       208.20      1.34/1.36  20808  27 of 30
rob_slice_a1        PASS     +89.9       +8.9       46.84       0.55/0.53  15650  28 of 30
rob_top_a1          PASS     +53.4       +6.7       208.61      1.35/1.36  20741  27 of 30
rob_top_eco_a1      FAIL     +36.5       +6.7       208.73      2.47/1.36  20741  27 of 30
rob_slice_g1000     PASS     +55.7       +12.0      54.96       0.64/0.62  15929  29 of 30
rob_top_g1000       PASS     +65.2       +13.1      244.18      1.58/1.60  21327  27 of 30
rob_slice_g1000_a1  PASS     +64.7       +12.1      54.94       0.64/0.68  15832  29 of 30
rob_top_g1000_a1    PASS     +62.7       +12.2      243.96      1.58/1.60  21031  27 of 30
rob_slice_b0        PASS     +60.8       +13.3      16.40       0.28/0.24  15747  26 of 30
rob_top_b0          PASS     +109.3      +7.6       80.46       0.47/0.48  20525  27 of 30
rob_top_b0_eco      PASS     +32.0       +7.8       80.57       0.47/0.48  20525  27 of 30
rob_slice_e192      PASS     +106.8      +7.5       14.37       0.16/0.16  13221  27 of 30
rob_top_e192        FAIL     -1.3        +6.9       72.40       0.46/0.43  20554  27 of 30
rob_top_e192_eco    FAIL     +24.4       +6.9       72.52       0.46/0.43  20554  27 of 30
==================  =======  ==========  =========  ==========  =========  =====  ========

Every level meets the datasheet's figures in the bench: one request and
one release a cycle (1.0000), head latency 8 cycles, chain gap 2 cycles,
0.9998 releases a cycle with all traffic in one slice. Coverage is 100%
of lines and branches at every level.

Flat timing across both levels, worst setup at SS and hold at FF in mode
``func``, in ps:

==================  ========  ========
Build               Setup     Hold
==================  ========  ========
base                +7.4      +8.8
ECO                 +33.5     +8.8
A1                  +41.5     +5.4
ECO A1              +39.1     +5.3
grade               +43.8     +12.5
grade A1            +48.6     +12.3
B0                  +38.3     +7.7
ECO B0              +38.3     +7.8
E192                -11.7     --
ECO E192            +28.9     +8.0
==================  ========  ========

E192's flat run stopped at its first failing mode and corner, so its hold
at FF was not timed flat; the top's own hold at FF is +6.9 ps.

3. Own checks
=============

Every own check ran on the final netlists and layouts of its build; the
figures below are from the logs of the runs.

==========================  ================================================
Check                       Result
==========================  ================================================
scan shift simulation       83 of 83 chains at each of ten builds (base,
                            ECO, A1, ECO A1, grade, grade A1, B0, ECO B0,
                            E192, ECO E192), on both levels' final netlists;
                            longest chain 386 (top) and 236 (slice)
four-state run              6 of 6 outputs at each of ten builds
targets                     39 of 39 at the base, the grade, grade A1, B0
                            and E192; 38 of 39 at A1 (section 4)
floorplan and scan          41 of 41 at each of six builds; slices 56.6% to
                            57.0% after scan on their fixed outlines
ECO checks                  13 of 13 at each of the four ECO revisions
ECO equivalence proof       undecided at each of the four ECO tops
                            (section 4)
spare report                every level; 280 spares a slice and 420 a top
                            (E192 300 and 450), farthest cell 14.8 and
                            22.6 um
hand-off constraints        every comparison with its source, at every
                            build
next table's mutant proof   passed
unit proofs                 B0's against A1's (``prove-b0``: six units
                            equivalent, four slice units and ten top
                            proofs passed) and E192's against B0's (5 of
                            5)
==========================  ================================================

4. Misses
=========

Each miss below stands in ``signoff/pending`` with its figure.

* ``rob_top_e192`` misses setup at SS by 1.3 ps at one endpoint of
  18,446, from a release buffer's store key into the arbiter's age key of
  slice 2, and one pin's slew: ``remap12851/A`` at 0.457 ns against 0.32
  ns, a BUFx16 that drives a single AND2 over a long wire.
  ``rob_top_e192_eco`` keeps that pin (its setup passes at +24.4 ps after
  the ECO's repair). E192's flat timing misses setup by 11.7 ps (TNS
  -15.4 ps), as the flow's own final report of the top did (two
  endpoints), so the route stage's repair left them and no later stage
  repaired them. E192's flat timing stopped its line of checks, so its
  scan shift simulation (83 of 83), four-state run (6 of 6), targets (39
  of 39) and spare report ran on their own afterwards and passed. A trial
  build of E192 on the RTL before the epoch's last
  change had met +131.8 ps in that report; the layouts differ, and the
  failing paths were not read further.
* ``rob_top_eco_a1``: VDD drop 2.47% against 2% (17.3 mV at a buffer at
  425.79 x 103.41 um), in the two rows under the north pin row, which
  get no via from the M5 straps over 59.4 um, where the ECO resizes
  translation drivers (review row R12-3). A1's top itself meets 1.35%.
  E192's top keeps cells out of those rows (``TOP_PIN_ROWS``); the other
  tops keep them as released.
* The project's equivalence proofs of the ECO tops (``make equiv-eco``)
  end undecided at all four ECO tops (exit 2, no relation
  between the registers found); the base top's synthesized netlist ends
  the same, with and without the resets named (trials with
  ``mode: replace`` and ``mode: reset``). The sign-off command's
  equivalence check passes at every level, ECO tops included.
* A1's top has its register files' clock pins 37.8 ps ahead of the
  flip-flops at FF against 50 +- 10 ps (review row DR-12); A0's top meets
  46.6 ps. The check stopped there, so A1's spare report ran on its own
  afterwards (280 and 420 spares, passed).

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
* ``make handoff``, the power runs on the bench's ``fill`` and ``faults``
  runs, the probes of the metal-only stage and ``make model`` (which fails
  on review row R13-1, run record R38) were not run with the record run.
