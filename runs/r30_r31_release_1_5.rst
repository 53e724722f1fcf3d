.. ===========================================================================
.. r30_r31_release_1_5.rst : A1 on the ECO revision and the grade, release 1.5
.. ===========================================================================

=======================================================
R30 and R31 Revision A1 on every variant, release 1.5
=======================================================

Release 1.4 carried revision A1 (specification, section 14) on the base
levels only. R30 builds it by metal masks on the ECO revision's top and on
both levels of the grade g1000, with one metal-only stage for every
variant, and records the figures of the new levels and of the base's A1
levels, which the stage's third version rebuilt. R31 is the release run of
all eleven levels. Power and drop rest on the register files'
typical-only view and are estimates.

1. One stage for every variant
==============================

The stage's rules in ``tools/metal.mk`` now take the routed level's folder,
its spare map, its layout and synthesis constraints, its synthesized
netlist, its final timing report and its locked limits as inputs. The base
and the grade use the same rules under ``GRADE``, and the ECO revision's
top is one more instance of them with the ECO top's folder, its
constraints (``constraints/rob_top_eco.sdc``), the base top's synthesis and
the base's A1 slice. ``scripts/metal_inputs.py`` checks that the routed
layout holds the level and every spare of the map, and the first layout
session stops unless the constraints time ``clk`` at the limits' period.
The check was run once on each kind of bad input, and each stopped the
stage:

::

  metal_inputs: build/g1000/rob_slice_a1/base/final.def holds rob_slice, not rob_top
  metal_inputs: bad_spares.txt:1 names spare_i99_nand2_0, which build/g1000/rob_slice_a1/base/final.def does not hold
  Error: metal_slack.tcl, 30 metal_slack: clk is timed at 1000.000000 ps, the limits give '1176.0' ps

The first builds of the new levels showed three faults of the stage, each
found in the paths and fixed before the levels were signed off:

- The cone script traced a register's clock through buffers only. The
  grade top's tree inverts twice (``CKINVDCx16``), so every register there
  seemed to change its clock and the change was refused. The trace now
  passes pairs of inverters.
- The grade top's slew buffers were taken from islands up to 170 um from
  their drivers, since the nearest island ``BUFx4`` was used and no
  ``BUFx2`` was considered. Six pins missed the slew limit at SS (worst
  ``spare_i22_bufb_0/A`` at 706 ps against 320 ps). The stage now takes
  the nearest ``BUFx4`` unless a ``BUFx2`` lies more than 10 um nearer,
  and serves the worst net first: no pin misses at any level.
- The grade top's hold at FF fell from 15.1 to 11.8 ps at the stage, on a
  scan link in the sequencer that the change does not touch. The capture
  clock's branch behind the read gate (``clknet_0__08580_``) had gained
  3.1 fF from new wires routed beside it at the layer's spacing, since the
  scratch layout held the clock wires as special wiring without their
  rule's double spacing. The scratch layout now draws a clock wire wider
  by the rule's extra spacing, and the level's hold stays at 15.1 ps.

The review of section 15 (rows R9-1 to R9-6) added each tapped driver's
slack before and after to the stage's report and took the tie cells out
of the stage's spare count. The base's A1 levels were rebuilt by the same
stage. The slice's change is the same six gates on other wires, and the
top's the same 27 gates with 2 ``BUFx2`` and 4 ``BUFx4`` for slew, its
DMA record path at +120.2 ps at the stage (release 1.4: +116.8 ps).

2. The changes
==============

The stage's reports give each new level's change below. They were read
in the working tree at ``0db0727``; R30 and R31 rebuilt the same final
DEFs from clean clones (sections 3 and 4), and their spare reports give
the same spares used.

============================  ======================  ======================  ======================
Figure                        ``rob_top_eco_a1``      ``rob_slice_g1000_a1``  ``rob_top_g1000_a1``
============================  ======================  ======================  ======================
started from                  ``rob_top_eco``         ``rob_slice_g1000``     ``rob_top_g1000``
cells rewired                 27 gates, 8 + 2         6 gates, 1 register     22 gates, 8 + 2
                              registers, 6 buffers                            registers, 12 buffers
spares used                   33                      6                       34
by kind                       inv 8, nor2 5, oai21    aoi21 2, inv 2,         oai21 8, inv 7,
                              6, aoi21 4, nand2 4,    nand2 2                 nand2 5, bufb 7,
                              bufb 4, bufa 2                                  bufa 5, aoi21 1, nor2 1
islands                       i00 to i03, i20, i21    i02, i03, i08           i00 to i04, i20, i21,
                                                                              i23
spares left                   387 of 420              274 of 280              386 of 420
nets routed whole             53 + 16                 12                      44 + 31
nets branched                 19                      6                       20
nets that lose a stub         0                       1                       0
nets whose wiring changed     79                      19                      80
held layers                   M6, M7, V5, V6 as       M5, M6, V4, V5 as       M6, M7, V5, V6 as
                              released                released                released
router's rule check           0                       0                       0
============================  ======================  ======================  ======================

The wire segments and vias that changed on each layer against the level's
released DEF are listed below (removed / added).

=====  ======================  ======================  ======================
Layer  ``rob_top_eco_a1``      ``rob_slice_g1000_a1``  ``rob_top_g1000_a1``
=====  ======================  ======================  ======================
V1     101 / 124               35 / 41                 112 / 138
M2     144 / 242               48 / 73                 171 / 285
V2     68 / 279                16 / 58                 84 / 317
M3     47 / 342                12 / 125                62 / 384
V3     3 / 307                 0 / 158                 4 / 315
M4     10 / 634                0 / 84                  5 / 641
V4     2 / 839                 --                      2 / 869
M5     2 / 424                 --                      1 / 442
=====  ======================  ======================  ======================

Timing at the stage (flow's timer) and in flat timing (own check) is
listed below, before and after.

===============================  ======================  ======================  ======================
Figure                           ``rob_top_eco_a1``      ``rob_slice_g1000_a1``  ``rob_top_g1000_a1``
===============================  ======================  ======================  ======================
setup at SS, level               35.3 / 35.3 ps          29.7 / 29.6 ps          57.6 / 57.6 ps
hold at FF, level                9.5 / 9.5 ps            12.1 / 12.1 ps          15.1 / 15.1 ps
largest loss at a tapped driver  +180.4 / +120.5 ps      +399.5 / +286.0 ps      +117.1 / +83.8 ps
new endpoints, setup at SS       +127.0 to +134.7 ps     +156.4 ps               +96.0 to +101.6 ps
new endpoints, hold at FF        +65.5 to +142.8 ps      +110.6 ps               +59.1 to +121.6 ps
flat setup at SS                 +39.4 / +39.8 ps (1)    +29.7 / +29.7 ps (2)    (as the slice)
flat hold at FF                  +9.5 / +9.5 ps (1)      +7.0 / +6.7 ps (2)      (as the slice)
===============================  ======================  ======================  ======================

(1) The ECO revision with the base slice (A0, run R25) and with the A1
slice, under the ECO revision's constraints (52% and 50%). (2) The grade's
two levels together (A0, run R22). The grade's flat hold path is
``wr_data[38]`` into the write skid buffer, which the change does not
touch (+15.39 and +15.42 ps in the top alone).

3. Record run (R30)
===================

R30 ran on a replaced machine, whose cache held no build of the project.
It is a clean clone of ``0db0727``, in which every level was rebuilt from
the committed files: the base and the grade to their final layouts in
3 minutes (the two builds side by side), then the ECO revision and the
five A1 levels by the metal-only stage in 8 minutes. The final DEFs of
the five A1 levels are byte for byte those that the previous machine
built from the same commit (md5 ``06dd5320`` ``rob_slice_a1``,
``6f9ea1bd`` ``rob_top_a1``, ``31d281fb`` ``rob_top_eco_a1``,
``d3e22d3e`` ``rob_slice_g1000_a1``, ``ea3ce06e`` ``rob_top_g1000_a1``,
first eight digits). The sign-off command then ran with ``--record`` on
the five A1 levels, the two slices side by side (13 minutes), then the
three tops one at a time (16, 11 and 16 minutes), and each gave
``SIGNOFF PASS``. Its figures are committed in ``runs/signoff.csv`` by
``8164d30``:

::

  SIGNOFF PASS rob_slice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_slice_g1000_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rob_top_eco_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rob_top_g1000_a1: 30 passed; not applicable: antenna, rebuilt, faults, record

The record check is not applicable in a run that writes the figures.
Against run R27, ``rob_top_a1`` moved from +131.8 to +135.0 ps of setup
at SS, since the stage's third version (section 1) routes its change
again, and ``rob_slice_a1`` from +99.65 to +99.66 ps. Their hold did not
move, and their power moved by 0.001 mW. The new levels'
main figures are listed below (R30).

===========================  ==================  ==================  ==================
Figure                       ``rob_top_eco_a1``  ``rob_slice_g1000   ``rob_top_g1000
                                                 _a1``               _a1``
===========================  ==================  ==================  ==================
period                       1.176 ns            1.0 ns              1.0 ns
setup at SS                  +30.0 ps            +41.4 ps            +75.4 ps
hold at FF                   +9.0 ps             +12.1 ps            +13.5 ps
timed endpoints              51,063              12,778              34,042
power at TT (estimate)       207.28 mW           54.90 mW            243.34 mW
drop VDD / VSS (estimate)    1.34% / 1.36%       0.98% / 1.00%       1.58% / 1.59%
wire length                  409,098 um          184,585 um          405,040 um
frozen items                 8 of 8              8 of 8              8 of 8
===========================  ==================  ==================  ==================

The ECO A1 top's worst setup path in both functional modes is
``xlt_req_ready`` into the translation request buffer's clock gate
enable, the ECO revision's own path, which the change does not touch
(+30.2 ps at A0 in R27). The grade slice's worst path is inside the pick
unit, and the grade top's is ``err_ready`` into the error buffer's clock
gate enable. None of the three worst paths passes a spare cell (the setup
reports of the functional modes at SS).

4. Release run (R31)
====================

R31 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
``8164d30`` on the same machine, which ran uninterrupted in 144 minutes,
followed by ``make handoff`` (85 s). It is release 1.5. Every level of
the base, the ECO revision, the grade and A1 is signed off under the
release bars, and the record check of each level found its figures within
the bars of ``runs/signoff.csv``:

::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_a1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rob_top_eco_a1: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_g1000_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_g1000_a1: 31 passed; not applicable: antenna, rebuilt, faults

The main items of the new levels' reports (``build/signoff/LEVEL/report.json``
of R31; the ECO top's mode ``eco`` gives the same paths as ``func``, and
its lines are left out here):

::

  rob_top_eco_a1     slack  setup/func/SS 0.029979 ns (at least 0), xlt_req_ready to u_xlt_request.u_buffer.u_head_gat ...
  rob_top_eco_a1     slack  hold/func/FF 0.009026 ns (at least 0), u_xlt_request.address_entry_q[192]$_DFF_P_/QN to u_ ...
  rob_top_eco_a1     ir     drop/VDD 1.3436 % (at most 2), 9.4 mV
  rob_top_eco_a1     ir     drop/VSS 1.3584 % (at most 2), 9.51 mV
  rob_top_eco_a1     frozen base_layers 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes
  rob_top_eco_a1     frozen layer/M6 0 changes, layer/M7 0 changes, layer/V5 0 changes, layer/V6 0 changes
  rob_slice_g1000_a1 slack  setup/func/SS 0.041435 ns (at least 0), u_pick.picked_select[112]$_SDFF_PP0_/QN to u_pick. ...
  rob_slice_g1000_a1 slack  hold/func/FF 0.012109 ns (at least 0), rsp_addr[33] to rsp_addr_q[33]$_DFF_P_/D
  rob_slice_g1000_a1 ir     drop/VDD 0.97643 % (at most 1.2), 6.83 mV
  rob_slice_g1000_a1 ir     drop/VSS 1.0029 % (at most 1.2), 7.02 mV
  rob_slice_g1000_a1 frozen base_layers 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes
  rob_slice_g1000_a1 frozen layer/M5 0 changes, layer/M6 0 changes, layer/V4 0 changes, layer/V5 0 changes
  rob_top_g1000_a1   slack  setup/func/SS 0.075426 ns (at least 0), err_ready to u_release_arbiter.u_err_buffer.u_tail ...
  rob_top_g1000_a1   slack  hold/func/FF 0.01351 ns (at least 0), g_release[1].u_release_buffer.u_queue.entry_q[371]$_ ...
  rob_top_g1000_a1   ir     drop/VDD 1.5773 % (at most 1.8), 11 mV
  rob_top_g1000_a1   ir     drop/VSS 1.5947 % (at most 1.8), 11.2 mV
  rob_top_g1000_a1   frozen base_layers 0 changes, clock_tree 0 changes, pins 0 changes, outline 0 changes
  rob_top_g1000_a1   frozen layer/M6 0 changes, layer/M7 0 changes, layer/V5 0 changes, layer/V6 0 changes

Every own check in the run passed:

- flat timing, func and shift at SS and FF, at the base (+90.1 / +9.5 ps),
  the ECO revision (+39.4 / +9.5 ps), A1 (+90.1 / +9.5 ps), the ECO
  revision's A1 (+39.8 / +9.5 ps), the grade (+29.7 / +7.0 ps) and the
  grade's A1 (+29.7 / +6.7 ps), setup at SS and hold at FF in mode func;
- the scan shift simulation, 81 of 81 chains at each of the six, the
  used spares included at A1;
- the four-state run after reset, 6 of 6 at each of the six;
- the targets, 39 of 39 at the base, A1, the grade and the grade's A1, and
  41 of 41 at the ECO revision's A1, whose translation pins are checked on
  the east edge;
- the floorplan, 41 of 41 at the base and the grade;
- the spare report on all eleven levels, with 274 and 387 spares free in
  the base's and the ECO revision's A1 slice and top, and 274 and 386 in
  the grade's;
- the ECO checks (13 of 13) and the ECO equivalence proof, and the mutant
  proof of the slice;
- the hand-off constraints, 144 comparisons (24 each of the base, the ECO
  revision and the grade, 72 of the three A1 hand-offs), each with a
  largest difference of 0.000 ps.

Continuous integration's entry point (``.ci/run``, which runs ``make
ci``) passed on a clean clone of ``8164d30`` with an empty HOME in
896 s, while R31 built and signed off its first levels beside it.

The final DEFs of all ten built levels (the ECO slice is the base slice)
are byte for byte those of R30. ``make handoff`` built six hand-offs:
``base``, ``eco``, ``g1000``, ``a1``, ``eco_a1`` and ``g1000_a1``.

5. A0 against A1
================

The table gives each level of the ECO revision and the grade at A0 and at
A1, from R31's sign-off reports and own checks. Cells are the placed
standard cells of the layout, which the metal-only stage does not change.
Power is at TT on the sign-off workload, and it and the drop rest on the
register files' typical-only view, so both are estimates.

=====================  ======================  ======================  ======================
Figure (A0 / A1)       ``rob_top_eco``         ``rob_slice_g1000``     ``rob_top_g1000``
=====================  ======================  ======================  ======================
setup at SS            +30.2 / +30.0 ps        +41.6 / +41.4 ps        +75.5 / +75.4 ps
hold at FF             +9.0 / +9.0 ps          +12.0 / +12.1 ps        +13.5 / +13.5 ps
placed cells           26,619 / 26,619         17,925 / 17,925         28,145 / 28,145
spares used            0 / 33                  0 / 6                   0 / 34
spares free            420 / 387               280 / 274               420 / 386
nets rerouted          -- / 79                 -- / 19                 -- / 80
layers changed         -- / V1 to M5           -- / V1 to M4           -- / V1 to M5
held layers            -- / M6, M7, V5, V6     -- / M5, M6, V4, V5     -- / M6, M7, V5, V6
wire length            406,335 / 409,098 um    184,319 / 184,585 um    401,979 / 405,040 um
power at TT            207.26 / 207.28 mW      54.895 / 54.898 mW      243.32 / 243.34 mW
drop VDD               1.3434 / 1.3436%        0.9764 / 0.9764%        1.5771 / 1.5773%
drop VSS               1.3583 / 1.3584%        1.0029 / 1.0029%        1.5946 / 1.5947%
=====================  ======================  ======================  ======================

Flat, across the top and its four slices (own check, func at SS and FF):

============================  ======================  ======================
Figure (A0 / A1)              ECO revision            grade g1000
============================  ======================  ======================
flat setup at SS              +39.4 / +39.8 ps        +29.7 / +29.7 ps
flat hold at FF               +9.5 / +9.5 ps          +7.0 / +6.7 ps
============================  ======================  ======================

The ECO revision's A1 top is at the ECO revision's setup and hold within
0.3 ps: its worst path, ``xlt_req_ready`` into the translation request
buffer's clock gate enable, and its worst hold path in the translation
request buffer are A0's own. The grade's flat hold path is the same at A0 and A1
(``wr_data[38]`` into the write skid buffer, section 2). At A1 its
capture clock arrives 0.2 ps later and its data 0.1 ps earlier (R31's flat
reports of func at FF). The ECO revision's A1 slice is ``rob_slice_a1``, whose figures
against ``rob_slice`` are in the run record of R26 to R28.

6. Pictures
===========

The pictures of the new levels, with the used spares ringed, are
``doc/images/rob_top_eco_a1_routed.png``,
``doc/images/rob_slice_g1000_a1_routed.png`` and
``doc/images/rob_top_g1000_a1_routed.png`` (``make doc-pictures``), drawn
from the final DEFs that R30 and R31 rebuilt byte for byte.

7. Not run
==========

- The probe changes of ``tests/probes`` were not built or signed off with
  the stage's third version.
- A0's figures were not recorded again: the record check of R31 compared
  them with the figures of runs R22 and R27 and passed.
- Gate-level simulation of the A1 levels ran only inside the sign-off
  command (its ``gatesim`` check), with A1's bench; no project bench runs
  on the A1 gate netlists beyond the scan shift and four-state checks.
- The power breakdown of run R29 was not repeated at A1.
