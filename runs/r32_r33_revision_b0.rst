.. ===========================================================================
.. r32_r33_revision_b0.rst : revision B0, its record run and release 1.6
.. ===========================================================================

===========================================================
R32 and R33 Revision B0 and release 1.6
===========================================================

Revision B0 is a full-mask revision for power (specification, section
16): A1's function, outline, pins, clocks, modes and port names, with the
register files' port clocks, most of the slices' state vectors and some
of the top's quiet registers behind clock gates. Run R32 recorded its
three levels, ``rob_slice_b0``, ``rob_top_b0`` and ``rob_top_b0_eco``,
from a clean clone. Run R33 is release 1.6's release run of all fourteen
levels (section 10). Every power figure and drop below rests on the
register files' typical-only view and is an estimate.

1. RTL changes
==============

B0's RTL is A1's with the copies in ``rtl/b0``. Each change, the line that
asked for it and its proof are listed below.

===================================  ===================================  ====================================  ==========================
Change                               Files                                Asked for by                          Proved against A1 by
===================================  ===================================  ====================================  ==========================
each register file's read and        ``rob_rf_128x64.sv``,                R29 section 7, first lever (118.2 mW  SBY, k-induction, scan
write clock through a gate enabled   ``rob_rf_64x64.sv``, wired by        of idle register-file clock)          enable free
by the port's enable (30 macros,     ``rob_slice.sv`` and
60 gates)                            ``rob_sequencer.sv``
one gate per group of eight entries  ``rob_slice_entry_state.sv``,        R29 section 7, second lever (2,304    equivalence    
or flows for allocated, responded,   ``rob_slice_flow_state.sv``          free-running flip-flops a slice)      unit, scan enable low)
faulted, linked, to-error, busy and                                                                             and SBY
in-error (64 gates a slice)
gates on the top's quiet registers   ``rob_error_queue.sv``,              R29 section 7, smaller levers (559    equivalence and SBY
(16 gates, 367 flip-flops, three     ``rob_event_counters.sv``,           quiet top flip-flops)
new)                                 ``rob_ring_node.sv``,
                                     ``rob_release_arbiter.sv``,
                                     ``rob_top.sv``
``ID``'s revision byte from eight    ``rob_revision_tie.sv`` (new),       section 15, note on the next          equivalence (ring node),
tie cells                            ``rob_ring_node.sv``                 full-mask revision                    SBY
===================================  ===================================  ====================================  ==========================

``make REV=b0 prove-b0`` runs both kinds of proof. The equivalence
checker proves each of the six units that it can compare, synthesized
from B0's RTL, equal to A1's RTL from two cycles of reset with the scan
enable low (all six proved equal); on a copy of the flow state without
its error term it reported the two not equal. It cannot compare the
register-file wrappers and the sequencer, whose macros it takes as boxes
compared at their pins, where B0 gates the clock pins: a trial on the
sequencer ended without a verdict. SBY proves every changed unit, the
wrappers and the sequencer included, equal to A1's from RTL with the scan
enable free, by k-induction (4 slice proofs at depth 6, 10 top proofs at
depth 4 to 12, each a pass); each runner failed on a copy with one enable
term dropped.

The bench ran every run on B0's RTL with ``+revision=a1`` in both
simulators (11 runs each, ``BENCH PASS``). The sign-off command's coverage
is 100% of lines and branches in the slice and the top (A1: 100%); the
top had fallen to 99.2% of branches (259 of 261) until the ring node's
last two branches dropped the conditions that their gates already hold
(``78459ff``). Its mutant check caught 27 of 30 mutants in the slice
(A1: 29 of 30) and 19 of 20 control mutants (A1: 20 of 20), and 30 of 30
and 20 of 20 in the top. The slice's survivors are listed below; the
control survivor is the third.

=======================================================  ===============================================================
Survivor                                                 Why it survives, and what covers it
=======================================================  ===============================================================
next pointers' write mask bit 41 inverted                A0's survivor (R09): the bit is never read back, proved by
                                                         ``make prove-next-mask`` on A0's wrapper, and B0's wrapper is
                                                         proved equal to A0's for every mask
bit 10 of the flow state's error group stuck at 0        the bench never marks an error on flows 80 to 87 while their
                                                         group is closed; the SBY proof of the flow state fails on it
                                                         (step 3)
the entry gates' reset term inverted                     the bench's resets come with the entries already free; the SBY
                                                         proof of the entry state fails on it (step 1)
=======================================================  ===============================================================

The bench is locked, so these mutants get proofs, not tests. Each proof's
failure was seen in run R32 on a copy with the mutant applied.

2. Flow changes
===============

B0 is built by ``make REV=b0`` under ``build/b0`` with the base's
constraints, floorplan, chains and scripts. Trials at placement and at the
tree found five faults, each fixed in the flow before the layouts that
were recorded.

=====================================================  ====================================================================
Fault seen                                             Fix
=====================================================  ====================================================================
the RTL's ICGx1 drives a register file's 25 fF clock   the tree stage sizes the register files' gates, smallest first,
pin with 300 ps of slew; the pins fell 11 ps behind    to the first within the 60 ps clock slew limit (ICGx5 SLVT in the
the flip-flops at FF (review row R10-1)                slice, ICGx8DC in the top), then sizes the pin buffers by the lead
                                                       measured at the pins through the gates
the synthesis's 30 um2 of gates widened the slice's    the slice keeps the released outline, 108.000 x 67.500 um
outline by one 0.432 um step (goal failed at 7,319)    (``SLICE_OUTLINE``)
repair merged six of the eight revision tie cells      the revision's tie cells and their nets are kept from repair
into the other two
the top's early branch was cut for the slow corner,    the chain is cut and the pin buffers sized for the lead at FF, and
and the routing stage's resizing measured the lead     the routing stage measures the lead at the register files' pins
at the gates' inputs: 29.1 ps at FF (target failed)    behind the gates (44.7 ps)
a change to the metal-only stage's scripts rebuilt     the layout stages no longer depend on those scripts
every layout, whose floorplan listed all of
``flow/common``
=====================================================  ====================================================================

The islands follow review rows R7-5 (no windows at the spine's busiest
cuts) and R7-6 (two AOI21 and two OAI21 in each island). With these
scripts A0's slice tree and A0's top placement, tree and routing stage
rebuild byte for byte from release 1.5's databases.

3. Record run (R32)
===================

A clean clone of ``78459ff`` built B0's levels from committed files
(``make REV=b0 synth slice-final slice-views top-final eco``, 2 min 40 s
on cores 0 to 7), and each level's sign-off ran with ``--record``, one at a
time on cores 0 to 7 (2026-12-25, UTC).

==================  ========  ==========  ==========================================
Level               Start     Wall        Verdict
==================  ========  ==========  ==========================================
``rob_slice_b0``    15:03:17  8 min       SIGNOFF PASS, 28 passed
``rob_top_b0``      15:11:25  16 min      SIGNOFF PASS, 29 passed
``rob_top_b0_eco``  15:27:00  17 min      SIGNOFF PASS, 30 passed
==================  ========  ==========  ==========================================

The three final DEFs equal by md5 those that the working tree built from
the same files before the run. The
project's own checks ran on the same clone (cores 8 to 11): flat timing,
scan shift (81 of 81 chains), the four-state run (6 of 6), targets
(39 of 39), floorplan (41 of 41), spare report, hand-off constraints of
the base and the ECO revision, the ECO checks (13 of 13) and equivalence,
and the unit proofs, each passing. Flat timing of ``rob_top_b0`` with four
``rob_slice_b0``: setup +92.5 ps at SS, hold +8.6 ps at FF; of the ECO
top: +35.9 and +8.6 ps.

4. Gate enables
===============

Each stage's gate report (``*_gates.rpt``) was read before detailed
routing. The worst enable of each kind on the final layouts (flow's timer,
setup at SS, hold at FF) is listed below.

=============  ===============================================  ============  ==========
Level          Gate                                             Setup         Hold
=============  ===============================================  ============  ==========
slice          descriptor bank 1, low, write port               +149.2 ps     +187.1 ps
slice          entry group 28 (entries 224 to 231)              +86.7 ps      +154.8 ps
slice          flow group 26                                    +206.4 ps     +115.6 ps
top            sequence numbers, macro 0, read port             +363.8 ps     +109.1 ps
top            error queue entry 7                              +129.5 ps     +151.1 ps
top            response distribution's input gate (A0's)        +337.7 ps     +57.4 ps
=============  ===============================================  ============  ==========

The slice's worst setup path in the sign-off is the entry group enable,
from ``rsp_entry_q[3]`` to ``u_entry_state.g_group[28].u_gate`` (+107.1 ps).

5. Layouts against A1
=====================

Specification section 16.9 gives the sign-off figures of both levels
against A1's. In short: setup +107.1 / +129.5 ps (A1 +99.7 / +135.0),
hold +12.3 / +7.4 ps (A1 +11.7 / +9.0), 79 and 99 gates (A1 1 and 79),
658 and 1,494 hold buffers (A1 411 and 986), SLVT 1.4% and 3.4% of the
standard cells, wire 192,527 and 397,479 um, drops 0.30% and 0.47% (A1
0.87% and 1.34%), power 16.31 mW a slice and 79.64 mW the block (A1 46.76
and 207.16 mW).

The power by class of cell (``scripts/power_breakdown.py``, mW):

==================  ==========  ==========  ==========  ==========
Class               A1 slice    B0 slice    A1 top      B0 top
==================  ==========  ==========  ==========  ==========
register files      32.982      4.834       9.424       3.795
flip-flops          2.772       0.978       2.549       2.300
clock gates         0.001       0.052       0.038       0.066
clock tree          1.237       0.698       1.511       1.260
hold buffers        0.018       0.021       0.239       0.434
repeaters           0.389       0.351       3.077       3.296
spares, other       0.163       0.174       0.472       0.461
fixed, per macro    9.200       9.200       2.800       2.800
total               46.762      16.308      20.110      14.411
==================  ==========  ==========  ==========  ==========

The top's columns are its own part; the block is that and four slices.
A1's columns are run R31's reports. The slice's flip-flops behind a gate
open at a flop-weighted mean rate of 0.035 on the workload (A1 0.188 for
its 152), and its register-file ports see no idle edge. Each lever's
measured saving against R29's estimate is in specification section 16.9.

On the bench's other runs, each level's configuration in ``tests/power``
gave the figures below (``make power-runs``; not release figures).

==================  ==========  ==========  ==========  ==========
Run                 A1 slice    B0 slice    A1 top own  B0 top own
==================  ==========  ==========  ==========  ==========
workload            46.76       16.31       20.11       14.41
fill                46.12       12.56       15.86       7.18
faults              46.66       15.58       19.44       13.21
==================  ==========  ==========  ==========  ==========

A top's own part is its run's block figure less four times its slice's
workload figure. The saving rests on a view that charges an idle edge like
an access, and the workload fills 24 of 256 entries with no faults.

6. ECO revision
===============

The ECO script ran unchanged on the routed ``rob_top_b0``. Its change
table (``changed_instances.txt``) against A0's ECO revision:

==========================  ==================  ==================
Change                      A0 ECO (R31)        B0 ECO (R32)
==========================  ==================  ==================
added                       0                   0
resized                     99                  100
moved                       18                  29
removed                     0                   0
instances changed           100 of 31,001       106 of 32,921
clock cells changed         0                   0 of 802
==========================  ==================  ==================

The sign-off's share, counted against the routed database, is 0.45%
(at most 5%). The frozen check keeps ports, logic, clock tree and outline.

7. Probe
========

``tests/probes/rob_top_b0`` changes ``ID``'s revision byte to 0x03 on a copy
of the routed ``rob_top_b0``: the metal-only stage moved bit 0's load to
bit 1's TIEHI, with no spare, one cell rewired and two nets rerouted, and
the probe's sign-off proved it equal to the changed RTL's synthesis with
M6, M7, V5 and V6 unchanged. The A0 probes were built and judged once
with the stage's current version. ``tests/probes/README.rst`` gives each
run.

8. Report excerpts
==================

``rob_top_b0``, run R32:

::

  PASS  slack        36 of 36 items passed, 209 s
  PASS  power        4 of 4 items passed, 393 s
        note: each rob_slice counts with the 16.31 mW of its own run
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS rob_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  goals power_mw 79.643 (at most 88)
  slack setup/func/SS 0.12948 ns (at least 0), u_release_arbiter.u_err_queue.qp_q[12]$_SDFF_PP0_/QN
        to u_release_arbiter.u_dma_buffer.head_data_q[69]$_DFF_P_/D
  ir drop/VDD 0.46857 % (at most 2), 3.28 mV at u_slice2 (287.28, 33.216)

``rob_slice_b0``, run R32:

::

  goals power_mw 16.308 (at most 18.5)
  slack setup/func/SS 0.10709 ns (at least 0), rsp_entry_q[3]$_DFF_P_/QN
        to u_entry_state.g_group[28].u_gate.u_icg/ENA
  equiv registers 2814 of 2814 registers' next states proved equal to the synthesised netlist
  SIGNOFF PASS rob_slice_b0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rob_top_b0_eco``, run R32:

::

  goals eco_changed_share 0.0045201 (at most 0.05)
  frozen clock_tree 0 changes
  SIGNOFF PASS rob_top_b0_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

9. Pictures
===========

``doc/images/rob_slice_b0_routed.png``, ``rob_top_b0_routed.png`` and
``rob_top_b0_eco_routed.png`` show the routed B0 levels with their islands
(``make doc-pictures``).

.. image:: ../doc/images/rob_slice_b0_routed.png
   :width: 500

.. image:: ../doc/images/rob_top_b0_routed.png
   :width: 700

10. Release run (R33)
=====================

The disk held 56 GB free before the run. A clean clone of ``cc2aaa1``
ran ``make signoff SIGNOFF_ARGS=--release`` uninterrupted, then ``make
handoff`` (script of its own, 2026-12-25, UTC):

::

  15:47:02 clone cc2aaa1
  18:24:23 make signoff rc=0
  18:26:00 make handoff rc=0

The release run took 157 min 21 s and gave ``SIGNOFF PASS`` for all
fourteen levels, each with its record check passed against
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

Every own check passed: flat timing at eight builds (base, ECO, A1, ECO
A1, grade, grade A1, B0 and B0's ECO revision, both modes and corners
each), the scan shift simulation (81 of 81 chains at each of eight), the
four-state run (6 of 6 at each of eight), the target and floorplan
checks (39 of 39 five times and 41 of 41 four times), the ECO checks
(13 of 13 for both ECO revisions) and their equivalence proofs, the spare
report of every level, the next table's mutant proof, the 192 comparisons
of the hand-off constraints with their sources (largest difference
0.000 ps), and B0's unit proofs (six units proved equal by the equivalence
checker, 4 and 10 SBY proofs passed). ``make handoff`` built eight
hand-offs in 97 s: ``base``, ``eco``, ``g1000``, ``a1``, ``eco_a1``,
``g1000_a1``, ``b0`` and ``b0_eco``.

Every final DEF of the release equals by md5 the one of its recorded run:
the eleven levels of release 1.5 those of run R31 (with the metal-only
stage's tie-cell handling added since, A1's levels came out unchanged),
and B0's three those of run R32. CI (``.ci/run``) passed on a clean clone
of ``cc2aaa1`` with an empty home folder in 1,594 s, on seven cores beside
this run.

11. Not run
===========

* Power at any corner but TT, and glitch power.
* The grade for B0, which the plan leaves out.
* Scan test patterns for B0; A0's and A1's do not apply.
* The B0 probe's power and drop, which the bench's check of ``ID`` stops.
* The equivalence checker on the register-file wrappers and the
  sequencer (SBY only).
