.. ===========================================================================
.. r43_record.rst : record run of the grade's repairs
.. ===========================================================================

===========================================================
R43 Record run of the grade's repairs
===========================================================

Run R43 lays out every level again from a clean clone, after the two
misses of the grade's top in run R42 were traced and the flow changed for
them, and signs off all 17 levels with ``--record``. Its timing and power
figures are the sign-off command's; figures on the register files'
typical-only view, and every power and drop figure, are estimates.

1. The grade's two misses
=========================

``rob_top_g1000`` failed two checks in run R42::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  FAIL  slack        35 of 36 items passed
          fail min_period/func/SS: -0.006866 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss

Minimum period. The four endpoints are the slices' clock pins, and the
limit is the ``minimum_period`` of the slice's SS timing view, 1,006.87 ps.
The grade's slice itself passed its own sign-off with +33.1 ps of setup
slack, and the flow's timer on R42's routed slice, with the view's
constraints and extracted wires, gives a minimum period of 968.21 ps. The
view's figure lies 38.7 ps above that need (A1's slice of the grade
19.3 ps, 984.55 ps). With ideal clocks the same slice needs 1,013.19 ps,
and with the clock's reconvergence credit left out 981.34 ps, so the view
is written neither from ideal clocks nor from the propagated clock alone.
At the base period of 1,176 ps the views of every slice leave room
(1,138.1 to 1,170.7 ps at SS).

Setup repair of R42's routed grade slice on extracted wires, in a scratch
session, moved the view with the slack:

==============  =============  =============  ================
Setup margin    Worst setup    Slice's need   View's minimum
(ps)            slack (ps)     (ps)           period (ps)
==============  =============  =============  ================
as routed       +31.8          968.2          1,006.9
45              +45.8          954.2          994.2
60              +51.0          949.0          987.4
==============  =============  =============  ================

The grade's slice now keeps 60 ps of setup slack in the clock tree stage's
repair and 55 ps in the repair on global routes (``002932f``); the base,
A1, B0 and E192 keep 10 and 5 ps.

Port buffer. After placement ``rst_n`` drove only ``rebuffer9``, a buffer
of placement's repair. The clock tree stage gives a kept buffer to each
port that meets logic, and passed ``rst_n`` as buffered; its setup repair
then took ``rebuffer9`` out, so ``rst_n`` reached the reset
synchronizer's first flip-flop directly in ``4_cts.def`` and after. Each
setup repair of the top is now followed by the same port buffering, and
delay buffers count as buffers in it, as they do in the sign-off check
(``002932f``).

In R42's base, A1, B0 and E192 tops no port met logic in ``4_cts.def``
or ``final.def``, and in R42's placed levels no port held only delay
buffers. Rebuilt with the changed scripts in a work folder, all 13
levels of those builds gave the same DEF as in R42, and GDS that differ
only in the dates they carry. Run R43 compared them again in its own
clone (section 2).

================================  ==========  ==========
Figure                            R42         R43
================================  ==========  ==========
grade slice, view's minimum       1,006.9 ps  918.3 ps
period at SS
grade A1 slice, same              984.6 ps    942.5 ps
grade slice, setup at SS          +33.1 ps    +90.3 ps
grade top, setup at SS            +15.2 ps    +73.5 ps
grade top, ``rst_n``              no buffer   ``port_buf14370``
================================  ==========  ==========

The grade's top in R43::

  PASS  electrical   13 of 13 items passed, 185 s
  PASS  slack        36 of 36 items passed, 186 s
  figures: ... power_mw=248.09 period_ns=1 setup_slack_ns=0.073534 hold_slack_ns=0.013908 ...
  SIGNOFF PASS rob_top_g1000: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

2. The run
==========

A clean clone of ``c39f730`` built every variant's layout and ECO
revision from 06:20 to 06:29 (UTC, 2026-12-27), two variants at a time
with seven layout threads each, the grade first. The DEF of each of the
13 levels outside the grade equals R42's (``rob_slice``, ``rob_top``,
their ECO levels, and A1's, B0's and E192's slices, tops and ECO tops).
The sign-off phase ran the lines of ``make signoff``
``SIGNOFF_ARGS=--record`` one by one, going on after a failure, the
grade's four levels first, with ``make handoff`` and ``make model``
beside them.

``rob_top_a1``'s first run met a full disk (errno 28) three minutes in:
its DRC window, gate-level and activity builds and the timing audit
could not be written, and ten check groups ended in errors. The disk was
filled by this run's clone, a second build folder and older runs' folders
together. Space was freed at once and the level was run again after the
others, alone (section 3); the checks after it ran with space.

3. Results
==========

The sign-off results of every level are listed below (setup at SS, hold
at FF, power at TT on the workload, worst static drop of VDD and VSS,
cells after synthesis, mutants caught in the draw of 30).
``rob_top_a1`` is listed with its second run.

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
rob_slice_g1000     PASS     +90.3       +10.1      55.87       0.64/0.62  18511  28 of 30
rob_top_g1000       PASS     +73.5       +13.9      248.09      1.61/1.62  20979  28 of 30
rob_slice_g1000_a1  PASS     +101.2      +9.2       55.83       0.64/0.62  18519  28 of 30
rob_top_g1000_a1    PASS     +49.9       +13.0      248.02      1.60/1.62  21124  28 of 30
rob_slice_b0        PASS     +78.5       +9.8       16.87       0.20/0.17  18644  27 of 30
rob_top_b0          PASS     +89.5       +9.6       82.39       0.48/0.52  20499  28 of 30
rob_top_b0_eco      PASS     +18.1       +9.5       82.50       0.48/0.52  20499  28 of 30
rob_slice_e192      PASS     +49.5       +10.7      14.66       0.16/0.16  15834  28 of 30
rob_top_e192        PASS     +86.1       +6.9       73.10       0.46/0.43  20505  27 of 30
rob_top_e192_eco    PASS     +18.3       +6.9       73.22       0.46/0.43  20505  27 of 30
==================  =======  ==========  =========  ==========  =========  =====  ========

Every level meets the datasheet's figures in the bench: one request and
one release a cycle (1.0000), head latency 8 cycles, chain gap 2 cycles.
Coverage is 100% of lines and branches at every level. The levels outside
the grade give the figures of run R42, as their layouts and inputs are
R42's.

Flat timing across both levels, worst setup at SS and hold at FF in mode
``func``, in ps:

==================  ========  ========
Build               Setup     Hold
==================  ========  ========
base                +61.8     +8.8
ECO                 +19.1     +8.8
A1                  +45.4     +7.6
ECO A1              +22.7     +7.4
grade               +61.8     +11.1
grade A1            +42.5     +9.4
B0                  +63.7     +8.0
ECO B0              +4.3      +8.2
E192                +24.5     +6.3
ECO E192            +10.2     +6.4
==================  ========  ========

4. Own checks
=============

Every own check ran on the final netlists and layouts of its build, at
every build and ECO revision; the figures are from the logs of the run.

==========================  ================================================
Check                       Result
==========================  ================================================
scan shift simulation       83 of 83 chains at each of ten builds, on both
                            levels' final netlists; longest chain 386 (top)
                            and 295 (slice; E192 246)
four-state run              6 of 6 outputs at each of ten builds
targets                     38 of 38 at each of six builds, with the slices'
                            utilization open
floorplan and scan          40 of 40 at each of six builds, with the
                            utilization open: 63.3% (A0 and the grade),
                            63.4% (A1 and the grade's A1), 63.6% (B0),
                            63.5% (E192) after scan
register-file clock lead    grade 46.4 ps (slice) and 47.7 ps (top) at FF,
                            grade A1 45.0 and 45.6 ps (50 +- 10 ps)
ECO checks                  13 of 13 at each of the four ECO revisions
ECO equivalence proof       EQUIVALENT at each of the four ECO tops, and
                            NOT-EQUIVALENT on each copy with a stuck
                            flip-flop behind ``dma_valid``
spare report                every level; 280 spares a slice and 420 a top
                            (B0 and E192 300 and 450)
hand-off constraints        every comparison with its source, at every
                            build
next table's mutant proof   passed
unit proofs                 B0's against A1's, and E192's against B0's
hand-off views              ``make handoff`` built all ten
protocol models             ``make model`` passed
==========================  ================================================

5. Power runs
=============

``make power-runs`` ran on R42's clone, whose A1, B0 and E192 layouts
and slice runs are R43's (same DEF), before R43's sign-off phase. Each
top counts its slices with the figure of the slice's own run. All twelve
runs passed.

===========  ==========  ==========  ==========  ==========
Level        ``fill``    ``faults``  top's own   top's own
             (mW)        (mW)        ``fill``    ``faults``
===========  ==========  ==========  ==========  ==========
A1 slice     46.80       47.46       --          --
A1 top       206.49      210.23      16.05       19.79
B0 slice     13.05       16.01       --          --
B0 top       74.77       81.00       7.29        13.52
E192 slice   10.86       11.54       --          --
E192 top     65.76       67.43       7.12        8.79
===========  ==========  ==========  ==========  ==========

6. Misses and what was not run
==============================

* The slices' starting utilization is open (``signoff/pending``): 63.3%
  (A0) to 63.6% (B0) after scan against 56% within one point.
* ``rob_top_a1``'s first run met a full disk (section 2) and was run
  again.
* Mutants that survive the draws (R43, bench of ``c39f730``): slice 11
  (next table's write mask bit 41), 20 (record slot 2's write select) and
  97 (``append_busy`` stuck at 1); top 3 (a store entry's first mark), 20
  (bit 3 of the clamped age), 97 (a ``dma_before`` queue entry) and 107
  (``held_by_error``'s QP compare); B0's and E192's slice 16 (bit 10 of
  the error group) and E192's top 26 (a register file's write enable
  behind its clock gate). The bench of ``e107bce`` catches slice 20, top
  3 and top 107 in every revision, shown on ``rob_slice``, ``rob_top``
  and ``rob_top_e192`` by the mutant check alone and on hand-made copies
  in both simulators. The others change logic that no legal input shows
  at the ports (integration notes, section 13.5), judged from the RTL
  and simulation probes, with no proof.
* ``make sim`` is not part of a record run. It ran in full on the bench
  of ``e107bce`` after the sign-off phase, eight jobs side by side: all
  176 runs passed (68 in the four-state simulator, 108 in Verilator with
  the clock ratio runs), ``age_long`` in all four revisions in both
  simulators, in 28 minutes.
* The mutant check alone, with the bench of ``e107bce`` on R43's
  netlists, catches 28 of 30 at ``rob_slice_b0`` (R43 27, record slot 2's
  write select now caught) and 29 of 30 at ``rob_slice_e192`` (R43 28).
  The survivors are the next table's write mask bit, the error group's
  bit 10 and ``append_busy`` (integration notes, section 13.5).
