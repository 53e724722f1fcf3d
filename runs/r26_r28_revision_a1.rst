.. ===========================================================================
.. r26_r28_revision_a1.rst : revision A1 by metal masks, release 1.4
.. ===========================================================================

==================================================
R26 to R28 Revision A1 and release 1.4
==================================================

Revision A1 (specification, section 14) adds error completion bit 28,
``last``, and reads ``ID`` as 0x524F_4202. R26 built it with the second
version of the metal-only stage (specification, section 13.5) on the
routed ``rob_slice`` and ``rob_top`` of one build, and judged it at the
stage's own timing and with partial sign-off runs. R27 recorded the
figures of the changed levels from a clean clone, and R28 is the release
run of all eight levels.

1. The change
=============

The cone comparison of A0's routed netlists with the synthesis of A1's
RTL found the registers below. The first version of A1's RTL, with new
bits on the ungated clock in the error queue and output buffer, stopped
the stage on nine registers of the level that the new netlist lacked
(review row R8-1). The ``ID`` registers differ only when 17 input bits
line up, and were found by comparing those endpoints on every value of
their inputs, which are fewer than 23 (R8-2). 1,039 wider endpoints of
the top rest on the random values and on the equivalence proof of the
result.

======  ==============================================  ===========================================
Level   Changed register                                Next state
======  ==============================================  ===========================================
slice   ``u_release.rel_addr[0]``                       ``walk_empty`` in an error release, six
                                                        spare gates
top     ``u_err_queue.entry_q`` bit 28 of 8 entries     the DMA record's address bit 0 net
                                                        (``_13329_``), no gate
top     ``u_ring_node.out_data_q[0]`` and ``[1]``       the ``ID`` bits, 27 spare gates
======  ==============================================  ===========================================

No spare flip-flop is used. The stage's report (``reports/metal_change.rpt``)
gives the figures below.

====================================  ==================================  ==========================================
Figure                                ``rob_slice_a1``                    ``rob_top_a1``
====================================  ==================================  ==========================================
cells rewired                         7 (6 spare gates, 1 register)       37 (27 spare gates, 10 registers),
                                                                          and 6 spare BUFx4 for slew
spares used, by kind                  2 NAND2, 2 AOI21, 2 INV             8 INV, 6 OAI21, 5 NOR2, 4 AOI21,
                                                                          4 NAND2, 6 BUFx4 for slew
spares used, by island                i02 1, i03 3, i08 2                 i00 10, i01 8, i02 5, i03 3, i20 2,
                                                                          i21 5
spares free                           274 of 280                          387 of 420
nets rerouted or branched             19                                  80
hold buffers                          0                                   0
setup at SS, stage, before / after    +90.1 / +90.1 ps                    +131.8 / +116.8 ps
hold at FF, stage, before / after     +12.2 / +12.2 ps                    +9.2 / +9.3 ps
changed endpoints, hold at FF         +59.9 ps                            +102.0 to +108.1 ps (queue),
                                                                          +64.7 and +144.2 ps (ring)
====================================  ==================================  ==========================================

The top's setup at the stage fell by 15 ps on the DMA record's bit 0
path, whose net now also drives the eight queue registers 60 um east.
Six nets that the change loads were over 300 ps of slew at SS and took
an island BUFx4 in front of their new loads. The first top build,
without that step, failed the sign-off command's slew check
(``15 pins over; worst spare_i21_oai21_0/A2 0.455 ns (at most 0.32)``).

The pictures below show A1's slice and top from their final DEFs, with
the islands outlined in magenta and the spares that A1 uses ringed in
yellow (``make doc-pictures``).

.. image:: ../doc/images/rob_slice_a1_routed.png
   :width: 500
   :alt: A1 slice: the used spares in islands i02, i03 and i08 above the register files

.. image:: ../doc/images/rob_top_a1_routed.png
   :width: 700
   :alt: A1 top: the used spares at the west end of the spine and beside slice 0

2. Layers
=========

The wires and vias that changed against A0's final DEF are counted per
layer below (segments and vias removed / added). The top two routing
layers and their vias did not change at either level.

=======  =================  =================
Layer    ``rob_slice_a1``   ``rob_top_a1``
=======  =================  =================
V1       25 / 32            108 / 129
M2       44 / 75            153 / 230
V2       16 / 79            74 / 258
M3       13 / 139           49 / 319
V3       1 / 154            2 / 297
M4       0 / 79             10 / 638
V4       held, 0            2 / 837
M5       held, 0            2 / 427
V5       held, 0            held, 0
M6       held, 0            held, 0
V6       --                 held, 0
M7       --                 held, 0
=======  =================  =================

This is the second attempt at holding the top two layers (the first was
run R23, which failed the frozen check on them). The stage routes the
change in a scratch session in which every unchanged net is special, and
the touched nets of the level keep their wires and gain branches. The
frozen check of both A1 levels holds those layers and passed. In the
slice, the net that used to drive ``rel_addr[0]`` keeps its wires from
its driver as a dead end, which the router's wiring check counts as 14
faults and the sign-off command's routing check passes.

3. Checks of A1
===============

The own checks on A1's levels (``make check-a1``) passed: flat timing
(func at SS setup +90.1 ps, hold +17.9 ps; at FF hold +9.5 ps; shift at
SS +600.7 ps), the scan shift simulation of the final netlists (81 of 81
chains, longest 235 in the slice and 379 in the top, unchanged), the
four-state run (6 of 6), the targets (39 of 39), the spare report on both
levels, and the hand-off constraints (24 comparisons, largest difference
0.000 ps).

The A1 testbench was run once on A0's RTL, and every one of its 12 runs
failed, as it must. The first failing lines:

::

  ERROR at 217500, cycle 185: ID read 524f4201
  ERROR at 294588, cycle 251: error completion of QP 9 seq 5 with last 0, but no later request of the QP was accepted
  ERROR at 3027024, cycle 2574: QP 40: no error completion with last set within 2000 cycles

On A1's RTL the bench passes every run, with both values of ``last``
seen in each run that has error completions. Coverage on A1's RTL is
679 of 679 lines and 261 of 261 branches at the top, 186 of 186 and 53 of
53 in the slice. The mutants were all caught at the top (30 of 30, one
proved equivalent) and 29 of 30 in the slice, where the survivor is the
next table's unread mask bit 41, proved equivalent by ``make
prove-next-mask`` as in run R09. No mutant of the default draw fell in
A1's new logic; bit 28 forced to 0, forced to 1, inverted, delayed by one
completion and moved to bit 29 in a scratch copy of the bench each made
every run fail.

4. A0 against A1
================

Run R27 signed off the four levels that changed since R22 from a clean
clone of ``514adeb``, with ``--record``: ``rob_slice_eco`` and
``rob_top_eco`` (the ECO script of run R25), and ``rob_slice_a1`` and
``rob_top_a1``. The slices were run first, since the tops read their
reports. A first attempt at the ECO top alone failed its power, drop and
levels checks, which need the slice's report, and was run again after
the slice. All four gave ``SIGNOFF PASS``. The base levels and the grade
were laid out again in the same clone, and their final DEFs are byte for
byte those of R22, so their recorded figures stand.

==============================  ===================  ===================  ===================  ===================
Figure (R22, R27)               Slice A0             Slice A1             Top A0               Top A1
==============================  ===================  ===================  ===================  ===================
setup at SS                     +99.8 ps             +99.7 ps             +139.3 ps            +131.8 ps
hold at FF                      +11.7 ps             +11.7 ps             +9.0 ps              +9.0 ps
flat setup / hold (own check)   +90.1 / +9.5 ps      --                   --                   +90.1 / +9.5 ps
standard cells                  17,758               17,758               26,619               26,619
spares used / free              0 / 280              6 / 274              0 / 420              33 / 387
layers changed                  --                   V1 to M4             --                   V1 to M5
power at TT (estimate)          46.76 mW             46.76 mW             207.1 mW             207.2 mW
drop VDD / VSS (estimate)       0.87 / 0.88%         0.87 / 0.88%         1.34 / 1.36%         1.34 / 1.36%
==============================  ===================  ===================  ===================  ===================

Flat figures are of the whole block (top with its four slices). The
lines below are from R27's reports of the A1 levels:

::

  rob_slice_a1  frozen   base_layers 0 changes, clock_tree 0 changes, pins 0 changes,
                         outline 0 changes, layer/M5 0 changes, layer/M6 0 changes
  rob_slice_a1  slack    setup/func/SS 0.099653 ns, picked_entry_q[6]$_DFF_P_/QN to
                         u_entry_state.head[17]$_SDFF_PP0_/D
  rob_top_a1    frozen   layer/M6 0 changes, layer/M7 0 changes
  rob_top_a1    slack    setup/func/SS 0.13177 ns, g_release[3].u_release_buffer.head_key_q[6]$_SDFF_PP0_/QN
                         to u_release_arbiter.u_dma_...
  rob_top_a1    ir       drop/VDD 1.3436 % (at most 2), drop/VSS 1.3584 % (at most 2)
  SIGNOFF PASS rob_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO top in R27 gave setup +30.2 ps, hold +9.0 ps and a changed share
of 0.44%, as run R25 found.

5. Release run
==============

Run R28 is ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
``8cd76de``. It ran in two parts. The first (76 minutes) gave ``SIGNOFF
PASS`` for ``rob_slice``, ``rob_top``, ``rob_slice_eco``, ``rob_top_eco``,
``rob_slice_a1``, ``rob_top_a1`` and ``rob_slice_g1000``, and every own
check of the base, the ECO revision and A1 passed. It then stopped in the
sign-off of ``rob_top_g1000``, when the machine's disk filled with older
scratch clones:

::

  error run: signoff itself failed (RuntimeError("Write error on file: ...
    /build/signoff/rob_top_g1000/drc//window68.gds (errno=28) ..."))
  make: *** [Makefile:117: signoff] Error 2

Once the scratch clones were removed, the remaining commands of the
grade's target were run in the same clone: the sign-off of
``rob_top_g1000`` with ``--release`` and the grade's own checks. Their
results are below. A whole ``make signoff`` in one piece was not run for
release 1.4.

::

  SIGNOFF PASS rob_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  81 passed, 0 failed                      (scan shift)
  xprop: 6 passed, 0 failed
  39 passed, 0 failed                      (targets)
  spare_report: PASS rob_slice: 280 spares in 20 islands, 1.56 % of 17925 standard cells
  spare_report: PASS rob_top: 420 spares in 30 islands, 1.49 % of 28145 standard cells
  41 passed, 0 failed                      (floorplan)
  compare_sdc_timing: g1000 flat func ss agrees on 42631 lines, largest difference 0.000 ps

The grade's part took 17 minutes.

Every own check passed on each level: flat timing (four cases at each of
the base, the ECO revision, A1 and the grade), the scan shift simulation
(81 of 81 chains at each), the four-state run (6 of 6 at each), the
targets (39 of 39 at the base, A1 and the grade), the floorplan (41 of
41 at the base and the grade), the spare report on all eight levels, the
ECO checks (13 of 13) and its equivalence proof, the mutant proof, and
the hand-off constraints (72 comparisons of the base and the ECO
revision, 24 of A1 and 12 of the grade, each with a largest
difference of 0.000 ps). The final DEFs of A1 are byte for byte those of
R26 and R27. ``make handoff`` then built the four hand-offs in
55 seconds.
