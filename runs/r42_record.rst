.. ===========================================================================
.. r42_record.rst : record run of the mends
.. ===========================================================================

===========================================================
R42 Record run of the mends
===========================================================

Run R42 lays out and signs off the levels on the mended RTL of run R40,
from a clean clone, with ``--record``. Its timing and power figures are
the sign-off command's; figures on the register files' typical-only view,
and every power and drop figure, are estimates.

1. The run
==========

A clean clone of ``3a8fec5`` built every variant's layout and ECO
revision at 01:22 (UTC, 2026-12-27), two variants at a time with seven
layout threads each. The sign-off phase ran from the same clone at
``b68cf51``, which differs from ``3a8fec5`` in the testbench (the checks of
run R41's surviving mutants), the README and the run records only, so no
layout was built again. It ran the lines of ``make signoff``
``SIGNOFF_ARGS=--record`` one by one, going on after a failure, with
``make handoff`` and ``make model`` beside the first levels.

``rob_top_eco`` missed its VDD drop (2.36% against 2%, 16.5 mV at
``rebuffer11584``, 422.766 x 103.41 um), in the rows under the north edge
where the ECO makes translation drivers stronger in place, as A1's ECO top
did in run R39. The ECO script now keeps the cells that it adds, resizes
or moves out of those two rows (``df2071a``), and the clone moved to that
commit at 02:47, which changes the ECO script and comments and documents
only; the layout scripts it touched kept their dates, so the base layouts
stayed as built. Every ECO revision signed off after that was made by the
new script: A0's again (1.38% on a run of the drop check alone), and
E192's, A1's and B0's in their turn. After A0's base the order became
E192, A0's ECO again, A1, B0 and the grade, so that the builds that
missed in run R39 ran first. The checkout discarded the rows that
``--record`` had written to the clone's ``runs/signoff.csv`` up to then;
those levels' rows were written again from their reports, with the same
figures.

A1, B0 and E192 ran with their ECO revisions, and then the grade. Of
the 17 levels, 14 gave ``SIGNOFF PASS``. ``rob_top_g1000`` failed two
checks, listed below, and the grade's A1 levels had not been signed off
when this record was closed.

::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        35 of 36 items passed
          fail min_period/func/SS: -0.006866 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

The power runs (``make power-runs``) were not run.

2. Results
==========

The sign-off results of every level are listed below (setup at SS, hold
at FF, power at TT on the workload, worst static drop of VDD and VSS,
cells after synthesis, mutants caught).

==================  =======  ==========  =========  ==========  =========  =====  ========
Level               Verdict  Setup (ps)  Hold (ps)  Power (mW)  Drop (%)   Cells  Mutants
==================  =======  ==========  =========  ==========  =========  =====  ========
rob_slice           PASS     +73.4       +7.5       47.54       0.55/0.53  18490  28 of 30
rob_top             PASS     +113.7      +8.5       211.51      1.37/1.38  20743  28 of 30
rob_slice_eco       PASS     +73.4       +7.5       47.54       0.55/0.53  18490  28 of 30
rob_top_eco         PASS     +24.4       +8.5       211.64      1.37/1.38  20743  28 of 30
rob_slice_a1        PASS     +63.8       +6.5       47.61       0.55/0.53  18662  28 of 30
rob_top_a1          PASS     +89.9       +7.7       211.02      1.37/1.38  20777  28 of 30
rob_top_eco_a1      PASS     +16.2       +7.5       211.14      1.37/1.38  20777  28 of 30
rob_slice_g1000     PASS     +33.1       +10.7      55.86       0.64/0.62  18511  28 of 30
rob_top_g1000       FAIL     +15.2       +13.6      247.93      1.60/1.62  20979  28 of 30
rob_slice_g1000_a1  not run  --          --         --          --         --     --
rob_top_g1000_a1    not run  --          --         --          --         --     --
rob_slice_b0        PASS     +78.5       +9.8       16.87       0.20/0.17  18644  27 of 30
rob_top_b0          PASS     +89.5       +9.6       82.39       0.48/0.52  20499  28 of 30
rob_top_b0_eco      PASS     +18.1       +9.5       82.50       0.48/0.52  20499  28 of 30
rob_slice_e192      PASS     +49.5       +10.7      14.66       0.16/0.16  15834  28 of 30
rob_top_e192        PASS     +86.1       +6.9       73.10       0.46/0.43  20505  27 of 30
rob_top_e192_eco    PASS     +18.3       +6.9       73.22       0.46/0.43  20505  27 of 30
==================  =======  ==========  =========  ==========  =========  =====  ========

Every level signed off meets the datasheet's figures in the bench: one
request and one release a cycle (1.0000), head latency 8 cycles, chain
gap 2 cycles. Coverage is 100% of lines and branches at every level.
``rob_top_eco`` is listed with its second run; its first, on the ECO
script of ``b68cf51``, failed its drop alone (VDD 2.36%), and E192's ECO
top on ``df2071a``'s script failed LVS alone (39 n-wells without a tap,
the rows' blockages kept through fill) before ``b84c1f3`` removed them
after legalization.

Flat timing across both levels, worst setup at SS and hold at FF in mode
``func``, in ps:

==================  ========  ========
Build               Setup     Hold
==================  ========  ========
base                +61.8     +8.8
ECO                 +19.1     +8.8
A1                  +45.4     +7.6
ECO A1              +22.7     +7.4
B0                  +63.7     +8.0
ECO B0              +4.3      +8.2
E192                +24.5     +6.3
ECO E192            +10.2     +6.4
==================  ========  ========

3. Own checks
=============

Every own check ran on the final netlists and layouts of its build, at
the base, A1, B0 and E192 and their ECO revisions; the figures are from
the logs of the run.

==========================  ================================================
Check                       Result
==========================  ================================================
scan shift simulation       83 of 83 chains at each of eight builds, on both
                            levels' final netlists; longest chain 386 (top)
                            and 295 (slice; E192 246)
four-state run              6 of 6 outputs at each of eight builds
targets                     38 of 38 at each of four builds, with the slices'
                            utilization open
floorplan and scan          40 of 40 at each of four builds, with the
                            utilization open: 63.3% (A0), 63.4% (A1), 63.6%
                            (B0), 63.5% (E192) after scan
ECO checks                  13 of 13 at each of the four ECO revisions;
                            111 to 117 instances changed (0.28% to 0.32%)
ECO equivalence proof       EQUIVALENT (exit 0) at each of the four ECO
                            tops, and NOT-EQUIVALENT (exit 1) on each copy
                            with a stuck flip-flop behind ``dma_valid``
spare report                every level; 280 spares a slice and 420 a top
                            (B0 and E192 300 and 450), farthest cell 17.8
                            and 22.4 um
hand-off constraints        every comparison with its source, at every
                            build
next table's mutant proof   passed
unit proofs                 B0's against A1's (six units equivalent, four
                            slice units and ten top proofs passed) and
                            E192's against B0's (5 of 5)
hand-off views              ``make handoff`` built all ten; each ECO
                            revision's again after the ECO script changed
protocol models             ``make model`` passed
==========================  ================================================

4. Misses and what was not run
==============================

* The slices' starting utilization is open (``signoff/pending``): 63.3%
  (A0) and 63.5% (E192) after scan against 56% within one point.
* The power runs (``make power-runs``) were not run: the sign-off runs
  took the machine's cores to the end of the time available.
* ``rob_top_g1000`` failed its minimum period at ``u_slice0/clk`` (6.9 ps
  at SS) and the port-buffer check on ``rst_n``; neither was looked into
  before this record was closed. The grade's A1 levels were not signed
  off.
* Slice mutant 20 (record slot 2's write select in the logic of its latest
  bit) survives the sign-off draw, although a hand-made copy of it failed
  the latency run.
