.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

=======================
Rodingite-ROB run table
=======================

Every run of the implementation flow that decided something is listed
below, with the commit it was made from. The first two runs were made on
RTL that was not yet committed, and are marked with its time instead. Rows R18 to R20 and the rows of stage g1000 are the levels of the
1 GHz grade ``g1000``. R18's trial A ran on the release flow with the
grade's constraints before its flow changes were committed (in
``be35d6b``), and is marked by its name. Timing is setup at SS (0.63 V,
100 C) with 5% derates, 10% on the register files' typical-only view and
35 ps of uncertainty. Before the clock tree every clock is ideal and wires
are estimated from placement, so every figure before routing is an
estimate. Hold is not timed before the clock tree. Overflow is that of the
global route at placement, and DRC counts start at detailed routing. From
R05 on, the figures are those of the sign-off command on extracted
parasitics (setup at SS, hold at FF), with overflow and DRC from the
router's own checker, except the top's DRC count, which is the sign-off
deck's. Flat timing is the project's own check across both levels.
R29 ran the power check alone on the layouts as built, so its rows give
no timing, overflow or DRC figure. Stages ``a1``, ``eco-a1`` and
``g1000-a1`` are revision A1, made by the metal-only stage on the routed
base, ECO and grade levels. The stage places nothing, so from R30 on its
rows give no overflow. Stages ``b0`` and ``b0-eco`` are revision B0, a
full-mask revision built from its own RTL, and its ECO revision. Stages
``e192`` and ``e192-eco`` are derivative E192 and its ECO revision; its
first row is the slice's placement (flow's estimate), and rows T1 and T2
are the top's two trials in the flow's final report (run record R34,
section 3). The first three were made from files that were committed
afterwards in the commit named (``48f597b`` adds the synthesis list to
``c47783d``). Rows H1 to H3, G1 and ``eco G1`` of R35 are trials of E192's top
and ECO top on R34's placement in the flow's final report (run record
R35, sections 2 and 3), made on ``9998c76`` with the measure that was
committed afterwards in the commit named; H1 and H2 are variants of the
measure that were not kept. R40's rows are trials in the flow's final
report, except its E192 top, which the sign-off command's slack and
electrical checks timed, and its first A0 slice row gives the margins'
blockage's cost on the base outline. R43 lists the grade's levels only:
its other 13 levels came out with R42's DEF and gave R42's figures.

=====  ===========  =========  ========  =========  ==========  ==========  ========  =====  ==========
Run    Commit       Level      Stage     WNS (ps)   TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)
=====  ===========  =========  ========  =========  ==========  ==========  ========  =====  ==========
R01    (21:40 RTL)  rob_slice  synth     met (est)  --          --          --        --     --
R01    (21:40 RTL)  rob_top    synth     met (est)  --          --          --        --     --
R02    (21:53 RTL)  rob_slice  place     -34.9      -161.1      --          --        --     7,030
R02    (21:53 RTL)  rob_top    place     -344.4     -107,722    --          0         --     53,412
R03    26495bb      rob_slice  place     +77.5      0           --          --        --     7,290
R03    26495bb      rob_top    place     +94.1      0           --          0         --     55,273
R03    26495bb      rob_top    whatif    +24.5      0           --          --        --     55,273
R05    16ad4ee      rob_slice  final     +86.2      0           +15.3       0         0      7,290
R06    16ad4ee      rob_top    final     +46.6      0           +7.0        0         8      55,273
R07    c1c2e64      rob_slice  final     +86.2      0           +15.3       0         0      7,290
R07    c1c2e64      rob_top    final     +140.4     0           +7.2        0         8      55,273
R07    c1c2e64      flat       final     +72.5      0           +7.6        --        --     --
R08    621aadd      rob_slice  final     +81.7      0           +15.1       0         0      7,290
R08    621aadd      rob_top    final     +62.9      0           +7.5        0         0      55,273
R08    621aadd      flat       final     +63.5      0           +7.4        --        --     --
R10    2f75a1b      rob_top    final     +137.6     0           +8.0        0         0      55,273
R11    0458924      rob_slice  final     +81.7      0           +15.1       0         0      7,290
R11    0458924      rob_top    final     +137.6     0           +8.0        0         0      55,273
R11    0458924      flat       final     +69.6      0           +9.8        --        --     --
R12    0458924      rob_top    eco       +35.8      0           +8.1        0         0      55,273
R12    0458924      flat       eco       +39.5      0           +9.8        --        --     --
R13    d32a27a      rob_slice  final     +81.7      0           +15.1       0         0      7,290
R13    d32a27a      rob_top    final     +137.6     0           +8.0        0         0      55,273
R13    d32a27a      rob_top    eco       +35.8      0           +8.1        0         0      55,273
R14    d42dfde      rob_top    place     -231.9     -278.7      --          0         --     48,239
R14    d42dfde      rob_top    final     +153.5     0           +7.8        0         0      48,239
R15    d42dfde      rob_slice  final     +81.7      0           +15.1       0         0      7,290
R15    d42dfde      rob_top    final     +153.5     0           +7.8        0         0      48,239
R15    d42dfde      flat       final     +69.6      0           +7.7        --        --     --
R15    d42dfde      rob_top    eco       +21.2      0           +7.8        0         0      48,239
R15    d42dfde      flat       eco       +11.0      0           +7.7        --        --     --
R16    8d3993a      rob_top    final     +153.5     0           +7.8        0         0      48,239
R16    8d3993a      rob_top    eco       +21.2      0           +7.8        0         0      48,239
R18    (trial A)    rob_slice  final     +52.6      0           +10.8       0         0      7,290
R18    (trial A)    rob_top    final     +90.2      0           +8.1        0         0      48,239
R18    (trial A)    flat       final     +43.1      0           +5.1        --        --     --
R19    a9e7c4e      rob_slice  final     +62.8      0           +10.1       0         0      7,290
R19    a9e7c4e      rob_top    final     +90.2      0           +9.6        0         0      48,239
R19    a9e7c4e      flat       final     +49.4      0           +8.9        --        --     --
R20    9429a01      rob_slice  final     +62.8      0           +10.1       0         0      7,290
R20    9429a01      rob_top    final     +90.2      0           +9.6        0         0      48,239
R21    9362821      rob_slice  final     +99.8      0           +11.7       0         0      7,290
R21    9362821      rob_top    final     +83.5      0           +8.9        0         0      48,239
R21    9362821      rob_top    eco       +27.3      0           +8.9        0         0      48,239
R22    29e3fa0      rob_slice  place     +7.3       0           --          --        --     7,290
R22    29e3fa0      rob_top    place     +60.0      0           --          0         --     48,239
R22    29e3fa0      rob_slice  final     +99.8      0           +11.7       0         0      7,290
R22    29e3fa0      rob_top    final     +139.3     0           +9.0        0         0      48,239
R22    29e3fa0      flat       final     +90.1      0           +9.5        --        --     --
R22    29e3fa0      rob_top    eco       +18.6      0           +9.0        0         0      48,239
R22    29e3fa0      flat       eco       +2.1       0           +9.5        --        --     --
R22    e782ad2      rob_slice  g1000     +41.6      0           +12.0       0         0      7,290
R22    e782ad2      rob_top    g1000     +75.5      0           +13.5       0         0      48,239
R22    e782ad2      flat       g1000     +29.7      0           +7.0        --        --     --
R23    1384980      rob_slice  probe     +72.8      0           +11.7       0         0      7,290
R23    1384980      rob_top    probe     +139.3     0           +9.0        0         0      48,239
R24    f65af89      rob_slice  final     +99.8      0           +11.7       0         0      7,290
R24    f65af89      rob_top    final     +139.3     0           +9.0        0         0      48,239
R24    f65af89      rob_top    eco       +18.6      0           +9.0        0         0      48,239
R24    f65af89      rob_slice  g1000     +41.6      0           +12.0       0         0      7,290
R24    f65af89      rob_top    g1000     +75.5      0           +13.5       0         0      48,239
R24    f65af89      flat       g1000     +29.7      0           +7.0        --        --     --
R25    e08a120      rob_top    eco       +30.2      0           +9.0        0         --     48,239
R25    e08a120      flat       eco       +39.4      0           +9.5        --        --     --
R26    514adeb      rob_slice  a1        +99.7      0           +11.7       0         0      7,290
R26    514adeb      rob_top    a1        +131.8     0           +9.0        0         0      48,239
R26    514adeb      flat       a1        +90.1      0           +9.5        --        --     --
R27    514adeb      rob_top    eco       +30.2      0           +9.0        0         0      48,239
R27    514adeb      rob_slice  a1        +99.7      0           +11.7       0         0      7,290
R27    514adeb      rob_top    a1        +131.8     0           +9.0        0         0      48,239
R28    8cd76de      rob_slice  final     +99.8      0           +11.7       0         0      7,290
R28    8cd76de      rob_top    final     +139.3     0           +9.0        0         0      48,239
R28    8cd76de      rob_top    eco       +30.2      0           +9.0        0         0      48,239
R28    8cd76de      rob_slice  a1        +99.7      0           +11.7       0         0      7,290
R28    8cd76de      rob_top    a1        +131.8     0           +9.0        0         0      48,239
R28    8cd76de      rob_slice  g1000     +41.6      0           +12.0       0         0      7,290
R28    8cd76de      rob_top    g1000     +75.5      0           +13.5       0         0      48,239
R29    bef0dfe      rob_slice  power     --         --          --          --        --     7,290
R29    bef0dfe      rob_top    power     --         --          --          --        --     48,239
R29    bef0dfe      rob_slice  g1000     --         --          --          --        --     7,290
R29    bef0dfe      rob_top    g1000     --         --          --          --        --     48,239
R30    0db0727      rob_slice  a1        +99.7      0           +11.7       --        0      7,290
R30    0db0727      rob_top    a1        +135.0     0           +9.0        --        0      48,239
R30    0db0727      rob_top    eco-a1    +30.0      0           +9.0        --        0      48,239
R30    0db0727      rob_slice  g1000-a1  +41.4      0           +12.1       --        0      7,290
R30    0db0727      rob_top    g1000-a1  +75.4      0           +13.5       --        0      48,239
R31    8164d30      rob_slice  final     +99.8      0           +11.7       0         0      7,290
R31    8164d30      rob_top    final     +139.3     0           +9.0        0         0      48,239
R31    8164d30      rob_top    eco       +30.2      0           +9.0        --        0      48,239
R31    8164d30      rob_slice  a1        +99.7      0           +11.7       --        0      7,290
R31    8164d30      rob_top    a1        +135.0     0           +9.0        --        0      48,239
R31    8164d30      rob_top    eco-a1    +30.0      0           +9.0        --        0      48,239
R31    8164d30      rob_slice  g1000     +41.6      0           +12.0       0         0      7,290
R31    8164d30      rob_top    g1000     +75.5      0           +13.5       0         0      48,239
R31    8164d30      rob_slice  g1000-a1  +41.4      0           +12.1       --        0      7,290
R31    8164d30      rob_top    g1000-a1  +75.4      0           +13.5       --        0      48,239
R31    8164d30      flat       final     +90.1      0           +9.5        --        --     --
R31    8164d30      flat       eco       +39.4      0           +9.5        --        --     --
R31    8164d30      flat       a1        +90.1      0           +9.5        --        --     --
R31    8164d30      flat       eco-a1    +39.8      0           +9.5        --        --     --
R31    8164d30      flat       g1000     +29.7      0           +7.0        --        --     --
R31    8164d30      flat       g1000-a1  +29.7      0           +6.7        --        --     --
R32    78459ff      rob_slice  b0        +107.1     0           +12.3       0         0      7,290
R32    78459ff      rob_top    b0        +129.5     0           +7.4        0         0      48,239
R32    78459ff      rob_top    b0-eco    +33.2      0           +7.4        --        0      48,239
R32    78459ff      flat       b0        +92.5      0           +8.6        --        --     --
R32    78459ff      flat       b0-eco    +35.9      0           +8.6        --        --     --
R33    cc2aaa1      rob_slice  b0        +107.1     0           +12.3       0         0      7,290
R33    cc2aaa1      rob_top    b0        +129.5     0           +7.4        0         0      48,239
R33    cc2aaa1      rob_top    b0-eco    +33.2      0           +7.4        --        0      48,239
R33    cc2aaa1      flat       b0        +92.5      0           +8.6        --        --     --
R33    cc2aaa1      flat       b0-eco    +35.9      0           +8.6        --        --     --
R34    c47783d      rob_slice  e192      +134.8     0           --          --        --     6,414
R34    c47783d      rob_top    e192 T1   +47.7      0           +8.8        --        0      43,524
R34    4ae99fc      rob_top    e192 T2   +134.1     0           +9.7        --        0      43,524
R34    03f3d60      rob_slice  e192      +88.9      0           +13.2       --        0      6,414
R34    03f3d60      rob_top    e192      +147.8     0           +9.3        --        0      43,524
R34    03f3d60      rob_top    e192-eco  +42.7      0           +9.3        --        0      43,524
R34    03f3d60      flat       e192      +79.5      0           +9.7        --        --     --
R34    03f3d60      flat       e192-eco  +37.4      0           +9.7        --        --     --
R35    248cff8      rob_top    e192 H1   +99.7      0           +10.0       --        0      43,524
R35    248cff8      rob_top    e192 H2   +29.7      0           +9.5        --        0      43,524
R35    248cff8      rob_top    e192 H3   +33.8      0           +9.2        --        0      43,524
R35    ead40f8      rob_top    e192 G1   +134.5     0           +6.7        --        0      43,524
R35    ead40f8      rob_top    eco G1    +33.8      0           +6.7        --        0      43,524
R36    53a7435      rob_slice  e192      +115.5     0           +11.8       --        0      6,414
R36    53a7435      rob_top    e192      +82.8      0           +7.7        --        0      43,524
R36    53a7435      rob_top    e192-eco  +37.6      0           +7.7        --        0      43,524
R36    53a7435      flat       e192      +60.6      0           +7.9        --        --     --
R36    53a7435      flat       e192-eco  +37.2      0           +7.9        --        --     --
R37    1cca680      rob_slice  e192      +115.5     0           +11.8       --        0      6,414
R37    1cca680      rob_top    e192      +82.8      0           +7.7        --        0      43,524
R37    1cca680      rob_top    e192-eco  +37.6      0           +7.7        --        0      43,524
R37    1cca680      flat       e192      +60.6      0           +7.9        --        --     --
R37    1cca680      flat       e192-eco  +37.2      0           +7.9        --        --     --
R39    0ff36d7      rob_slice  final     +118.6     0           +11.3       --        0      7,290
R39    0ff36d7      rob_top    final     +21.2      0           +7.1        --        0      48,239
R39    0ff36d7      rob_slice  eco       +118.6     0           +11.3       --        0      7,290
R39    0ff36d7      rob_top    eco       +23.5      0           +7.0        --        0      48,239
R39    0ff36d7      rob_slice  a1        +89.9      0           +8.9        --        0      7,290
R39    0ff36d7      rob_top    a1        +53.4      0           +6.7        --        0      48,239
R39    0ff36d7      rob_top    eco-a1    +36.5      0           +6.7        --        0      48,239
R39    0ff36d7      rob_slice  g1000     +55.7      0           +12.0       --        0      7,290
R39    0ff36d7      rob_top    g1000     +65.2      0           +13.1       --        0      48,239
R39    0ff36d7      rob_slice  g1000-a1  +64.7      0           +12.1       --        0      7,290
R39    0ff36d7      rob_top    g1000-a1  +62.7      0           +12.2       --        0      48,239
R39    0ff36d7      rob_slice  b0        +60.8      0           +13.3       --        0      7,290
R39    0ff36d7      rob_top    b0        +109.3     0           +7.6        --        0      48,239
R39    0ff36d7      rob_top    b0-eco    +32.0      0           +7.8        --        0      48,239
R39    0ff36d7      rob_slice  e192      +106.8     0           +7.5        --        0      6,414
R39    0ff36d7      rob_top    e192      -1.3       -1.3        +6.9        --        0      43,524
R39    0ff36d7      rob_top    e192-eco  +24.4      0           +6.9        --        0      43,524
R39    0ff36d7      flat       final     +7.4       0           +8.8        --        --     --
R39    0ff36d7      flat       eco       +33.5      0           +8.8        --        --     --
R39    0ff36d7      flat       a1        +41.5      0           +5.4        --        --     --
R39    0ff36d7      flat       eco-a1    +39.1      0           +5.3        --        --     --
R39    0ff36d7      flat       g1000     +43.8      0           +12.5       --        --     --
R39    0ff36d7      flat       g1000-a1  +48.6      0           +12.3       --        --     --
R39    0ff36d7      flat       b0        +38.3      0           +7.7        --        --     --
R39    0ff36d7      flat       b0-eco    +38.3      0           +7.8        --        --     --
R39    0ff36d7      flat       e192      -11.7      -15.4       --          --        --     --
R39    0ff36d7      flat       e192-eco  +28.9      0           +8.0        --        --     --
R40    f3ac195      rob_top    e192      +22.9      0           +7.0        --        --     43,524
R40    9219272      rob_slice  e192      +24.5      0           +11.5       --        0      6,414
R40    9219272      rob_slice  final     -121.9     -20,100.4   +10.7       --        0      7,290
R40    2154f11      rob_slice  final     +61.8      0           +9.1        --        0      7,290
R41    7d2a677      rob_slice  final     +83.6      0           +10.6       --        0      7,290
R41    7d2a677      rob_top    final     +108.8     0           +8.8        --        0      48,239
R42    b68cf51      rob_slice  final     +73.4      0           +7.5        --        0      7,290
R42    b68cf51      rob_top    final     +113.7     0           +8.5        --        0      48,239
R42    b68cf51      rob_slice  eco       +73.4      0           +7.5        --        0      7,290
R42    b68cf51      rob_top    eco       +26.5      0           +8.5        --        0      48,239
R42    b84c1f3      rob_top    eco       +24.4      0           +8.5        --        0      48,239
R42    b68cf51      rob_slice  e192      +49.5      0           +10.7       --        0      6,414
R42    b68cf51      rob_top    e192      +86.1      0           +6.9        --        0      43,524
R42    b84c1f3      rob_top    e192-eco  +18.3      0           +6.9        --        0      43,524
R42    b68cf51      flat       final     +61.8      0           +8.8        --        --     --
R42    b84c1f3      flat       eco       +19.1      0           +8.8        --        --     --
R42    b68cf51      flat       e192      +24.5      0           +6.3        --        --     --
R42    b84c1f3      flat       e192-eco  +10.2      0           +6.4        --        --     --
R42    b68cf51      rob_slice  a1        +63.8      0           +6.5        --        0      7,290
R42    b68cf51      rob_top    a1        +89.9      0           +7.7        --        0      48,239
R42    b84c1f3      rob_top    eco-a1    +16.2      0           +7.5        --        0      48,239
R42    b68cf51      rob_slice  b0        +78.5      0           +9.8        --        0      7,290
R42    b68cf51      rob_top    b0        +89.5      0           +9.6        --        0      48,239
R42    b84c1f3      rob_top    b0-eco    +18.1      0           +9.5        --        0      48,239
R42    b68cf51      flat       a1        +45.4      0           +7.6        --        --     --
R42    b84c1f3      flat       eco-a1    +22.7      0           +7.4        --        --     --
R42    b68cf51      flat       b0        +63.7      0           +8.0        --        --     --
R42    b84c1f3      flat       b0-eco    +4.3       0           +8.2        --        --     --
R42    b68cf51      rob_slice  g1000     +33.1      0           +10.7       --        0      7,290
R42    b68cf51      rob_top    g1000     +15.2      0           +13.6       --        0      48,239
R43    c39f730      rob_slice  g1000     +90.3      0           +10.1       --        0      7,290
R43    c39f730      rob_top    g1000     +73.5      0           +13.9       --        0      48,239
R43    c39f730      rob_slice  g1000-a1  +101.2     0           +9.2        --        0      7,290
R43    c39f730      rob_top    g1000-a1  +49.9      0           +13.0       --        0      48,239
R43    c39f730      flat       g1000     +61.8      0           +11.1       --        --     --
R43    c39f730      flat       g1000-a1  +42.5      0           +9.4        --        --     --
=====  ===========  =========  ========  =========  ==========  ==========  ========  =====  ==========

The records are:

- ``r01_first_synthesis.rst``: cell counts and the choice of ``ENTRIES``
- ``r02_first_placement.rst``: the first placement of both levels
- ``r03_placement_after_rtl_fixes.rst``: the pick path, the arbiter and the
  scan constraints fixed, and the ECO what-if run
- ``r04_review_cases.rst``: the second review's cases against copies of
  the RTL without their fixes, and the first mutant check
- ``r05_slice_signoff.rst``: the slice's back end and its whole sign-off
- ``r06_top_signoff.rst``: the top's back end, flat timing and the whole
  sign-off of both levels on the frozen RTL
- ``r08_grid_vias.rst``: the top's DRC markers traced to supply vias at a
  register file's pin edge, and the sign-off of both levels after the fix
- ``r09_next_mask_mutant.rst``: the slice's surviving mutant, an unread
  mask bit of the next table, proved equivalent
- ``r10_top_hold_and_paths.rst``: the shared flow steps, the supply drop
  of both levels, the top's hold buffers by class and its worst setup
  paths, with the scan chains kept by clock gate
- ``r11_base_closing.rst``: the closing run of the base revision from a
  clean clone, with both levels signed off and every own check passing
- ``r12_eco_revision.rst``: the ECO revision of the top on the routed base,
  the ECO's port budgets in sign-off, the frozen and equivalence checks
- ``r13_release.rst``: the release 1.0 run of both revisions under the
  release bars, from a clean clone
- ``r14_spine_outline.rst``: the lowered spine's outline attempts and the
  M6 strap fix
- ``r15_r16_release_1_1.rst``: the closing run of the lowered outline and
  release 1.1
- ``r17_handoff_flat.rst``: the written hand-off constraints against their
  sources in flat timing, on the layouts of release 1.1
- ``r18_grade_trials.rst``: the first layouts of the 1 GHz grade, the
  register-file clock branches and the top's tap
- ``r19_r20_release_1_2.rst``: the grade's recorded sign-off and release
  1.2, with release 1.1 against the grade and the worst paths
- ``r21_r24_release_1_3.rst``: spare cells in every level, the repairs
  that they needed, the recorded run and release 1.3, with release 1.2
  against 1.3
- ``r23_metal_probes.rst``: the metal-only stage on the two probe changes
  and their sign-off
- ``r25_eco_flat_margin.rst``: the ECO revision's flat setup margin traced
  to the translation output drivers left by the north edge, and the
  script's fix
- ``r26_r28_revision_a1.rst``: revision A1 by the metal-only stage's second
  version, with the top two routing layers held, its recorded figures
  against A0, and release 1.4
- ``r29_power_breakdown.rst``: where the workload power goes at both levels
  of the base and the grade, by unit and class of cell, with the clock
  gates' open rates, the buses' switching and the largest parts that could
  be reduced
- ``r30_r31_release_1_5.rst``: revision A1 on the ECO revision and both
  levels of the grade by one metal-only stage for every variant, the
  changes of each new level, the recorded figures, A0 against A1, and
  release 1.5
- ``r32_r33_revision_b0.rst``: revision B0 for power, its RTL changes and
  proofs, the flow's changes for the gates, the recorded figures of its
  three levels against A1's, the power by lever, the ECO change table, the
  probe of ``ID``'s tie cells, and release 1.6
- ``r34_derivative_e192.rst``: derivative E192 at 192 entries a slice, its
  RTL changes, proofs and bench, the first synthesis and the derived
  outline, the trials of the top and its hold buffers, the recorded
  figures of its three levels against B0's, the power by class, the ECO
  change table, and its RTL freeze
- ``r35_e192_findings.rst``: four findings on E192 as recorded in R34 (the
  RTL's unknown reads, slice 2's hold buffers, the ECO top's drop, the
  top's power runs), each traced to its cause, with the trials of the
  fixes
- ``r36_e192_record.rst``: E192 recorded again after R35's changes, its
  figures against R34's, the power runs with the slices counted, and the
  pictures
- ``r37_release_1_7.rst``: release 1.7's release run of seventeen levels
  and ten hand-offs, and continuous integration
- ``r38_repairs.rst``: repairs of five RTL defects, the layout
  constraint on ``scan_en`` and the scan and four-state checks' netlists,
  each defect's bench test before and after, and what the repairs found
- ``r39_record.rst``: the record run of every level on the repaired RTL
  from a clean clone, and continuous integration
- ``r40_release_path_mends.rst``: the held error completions and the long
  waits mended in every revision, each test before and after, and the
  layout misses of run R39
- ``r41_record_stopped.rst``: the first record run of the mends, stopped
  after A0's base levels on three misses
- ``r42_record.rst``: the record run of the mends from a clean clone, with
  the ECO script's rows under the north edge
- ``r43_record.rst``: the grade top's minimum period and port buffer traced
  and mended, and the record run of every level from a clean clone, with
  the power runs
- ``r44_parked_appends.rst``: the bench's cases of a request parked behind
  an earlier DMA read request of its QP, each kind of surviving mutant
  tried with a copy of the RTL, and the sign-off command's bench,
  coverage and mutant checks at every level, with no layout

Releases
========

Releases are named by commit. Each is listed below with its release run,
which built every level from a clean clone of that commit under the
release bars.

=======  ===========  =====  =====================================================================
Release  Commit       Run    Content
=======  ===========  =====  =====================================================================
1.0      ``f8cbe21``  R13    base and ECO revision, from A0's frozen RTL (``c1c2e64``)
1.1      ``8d3993a``  R16    the spine lowered to a die of 48,239 um2, now the locked outline goal
1.2      ``9429a01``  R20    adds the speed grade ``g1000``
1.3      ``f65af89``  R24    revision A0, with spare cells in every level
1.4      ``8cd76de``  R28    revision A1 on the base levels only
1.5      ``8164d30``  R31    A1 on the ECO revision and the grade, eleven levels
1.6      ``cc2aaa1``  R33    adds revision B0, fourteen levels
1.7      ``1cca680``  R37    adds derivative E192, seventeen levels
=======  ===========  =====  =====================================================================

Release 1.5's run R31, one uninterrupted release run from a clean clone
(144 minutes), gave ``SIGNOFF PASS`` for all eleven levels of A0 and A1,
every own check passed on each, and ``make handoff`` built the six
hand-offs (base, ECO, g1000, A1, ECO A1 and g1000 A1). It carries
revision A1 (specification, sections 14 and 15) to the ECO revision and
the grade, made by metal masks alone on their routed levels by one
metal-only stage for every variant. The figures of the five A1 levels
were recorded by run R30, and the six A0 levels keep the figures that runs
R22 and R27 recorded.

Release 1.6's run R33 (157 minutes) gave ``SIGNOFF PASS`` for all
fourteen levels and built the eight hand-offs (base, ECO, g1000, A1, ECO
A1, g1000 A1, B0 and B0's ECO revision). Revision B0 is a full-mask
revision for power with A1's function (specification, section 16). Each
register file's ports are clocked through gates that open only on the
port's enable, and most of the slices' state vectors and some of the
top's quiet registers sit behind gates, which brings the block from
207.2 mW to 79.6 mW at TT on the testbench's workload (estimates on the
register files' typical-only view). B0's three levels were recorded by
run R32 from a clean clone of ``78459ff``. The eleven levels of release
1.5 keep their recorded figures, and their final layouts came out of R33
byte for byte as in release 1.5. A0's RTL is frozen at ``c1c2e64``. A1's
RTL is A0's with the changed copies in ``rtl/a1``, and B0's is A1's with
the changed copies in ``rtl/b0``. CI on a clean clone of ``cc2aaa1`` with
an empty home folder passed in 1,594 s, on seven cores beside R33, and
release 1.5's in 896 s without revision B0's checks.

Release 1.7's run R37 (182 minutes) gave ``SIGNOFF PASS`` for all
seventeen levels and built the ten hand-offs (release 1.6's eight, E192
and E192's ECO revision). Derivative E192 is B0's function with 192
entries a slice on an outline derived from its own netlist
(specification, section 17), now the limits' die goals of 6,415 and
43,525 um2. Its three levels were recorded by run R36 from a clean clone
of ``53a7435``, after run R35 traced four findings on its first record
(R34); its RTL is E192's copies in ``rtl/e192`` over B0's, frozen at
``416de2b``. The fourteen levels of release 1.6 keep their recorded
figures, and every final layout of the release came out byte for byte as
recorded. CI on a clean clone of ``b48f994`` with an empty home folder
passed in 613 s. Release 1.6's figures are those of release 1.7's README
without E192's.

Results of earlier releases
===========================

The targets and results of releases 1.0 to 1.5 are listed below, as the
README gave them at each release, from the
sign-off command (R11 and R12 for release 1.0, R15 for release 1.1, R19
for the grade of release 1.2, whose base and ECO figures are those of
release 1.1, R22 for release 1.3, base, ECO revision and grade, and R27
for release 1.4's ECO revision and revision A1, R30 and R31 for release
1.5's A1 levels).

.. list-table::
   :header-rows: 1
   :widths: 11 11 12 12 13 13 14 14

   * - Target
     - Requirement
     - Release 1.0 (R11, R12)
     - Release 1.1 (R15)
     - g1000, release 1.2 (R19)
     - Release 1.3 (R22)
     - Release 1.4 (R27, ``514adeb``)
     - Release 1.5 (R30, R31, ``8164d30``)
   * - die
     - goal 48,239 um2
     - 465.264 x 118.8 um, 55,273 um2
     - 465.264 x 103.68 um, 48,239 um2
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - spine
     - derived
     - 51.3 um
     - 36.18 um, busiest cut 46.4% of M2, M4 and M6
     - 36.18 um, busiest cut 50.8%
     - 36.18 um, busiest cut 44.7% at 297.5 um; grade 50.7% at 349.5 um
     - unchanged
     - unchanged
   * - core clock at SS, setup
     - 850 MHz (1.176 ns); grade 1 GHz (1.0 ns)
     - slice +81.7 ps, top +137.6 ps, flat +69.6 ps
     - slice +81.7 ps, top +153.5 ps, flat +69.6 ps
     - slice +62.8 ps, top +90.2 ps, flat +49.4 ps
     - slice +99.8 ps, top +139.3 ps, flat +90.1 ps; grade +41.6, +75.5, +29.7 ps
     - A1 slice +99.7 ps, top +131.8 ps, flat +90.1 ps; A0 and grade as 1.3
     - ECO A1 top +30.0 ps; grade A1 slice +41.4, top +75.4 ps; flat ECO A1 +39.8, grade A1 +29.7 ps; base A1 as 1.4, top +135.0 ps
   * - hold at FF
     - no negative slack
     - slice +15.1, top +8.0, flat +9.8 ps
     - slice +15.1, top +7.8, flat +7.7 ps
     - slice +10.1, top +9.6, flat +8.9 ps
     - slice +11.7, top +9.0, flat +9.5 ps; grade +12.0, +13.5, +7.0 ps
     - A1 slice +11.7, top +9.0, flat +9.5 ps
     - ECO A1 top +9.0 ps; grade A1 slice +12.1, top +13.5 ps; flat ECO A1 +9.5, grade A1 +6.7 ps
   * - ECO setup / hold at the top
     - no negative slack
     - +35.8 / +8.1 ps
     - +21.2 / +7.8 ps
     - not built at the grade
     - +18.6 / +9.0 ps, flat +2.1 / +9.5 ps
     - +30.2 / +9.0 ps, flat +39.4 / +9.5 ps
     - A0 as 1.4; A1 +30.0 / +9.0 ps, flat +39.8 / +9.5 ps
   * - translation pins
     - north, then east edge
     - north; east, same order
     - north; east, same order
     - north
     - north; east, same order
     - unchanged
     - unchanged; ECO A1 east, as the ECO revision
   * - translation and DMA budgets
     - 40%, then 52% and 50%
     - met, ECO in mode ``eco``
     - met, ECO in mode ``eco``
     - 40% met
     - met, ECO in mode ``eco``
     - met, ECO in mode ``eco``
     - met, ECO and ECO A1 in mode ``eco``
   * - ECO changed instances per level
     - at most 5%, no new flop
     - 0 and 0
     - 0 and 1 resized of 30,163
     - not built
     - 0 and 1 resized of 31,001
     - 0 and 100 of 31,001 (0.32%)
     - as 1.4; A1 adds, resizes and moves no cell
   * - ECO clock tree, equivalence
     - frozen, proved
     - unchanged, proved
     - unchanged, proved
     - not built
     - unchanged, proved
     - unchanged, proved
     - as 1.4; ECO A1 clock tree unchanged, proved against A1's RTL
   * - register ring clock
     - 200 MHz
     - met
     - met
     - met
     - met
     - met
     - met
   * - scan shift
     - 100 MHz, chains <= 400
     - 81 chains, longest 376
     - 81 chains, longest 376
     - 81 chains, longest 376
     - 81 chains, longest 379, spares included
     - as 1.3; A1 uses no spare flip-flop
     - as 1.3 at every level; A1 uses no spare flip-flop
   * - slice outline
     - 1.6:1 at 56%
     - 108.0 x 67.5 um, 7,290 um2
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - channels between slices
     - at most 10 um
     - 6.05 um, 9.94 um east
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
   * - SLVT cells per level
     - at most 25%
     - slice 0.3%, top 3.8%
     - slice 0.3%, top 2.7%
     - slice 1.5%, top 8.2%
     - slice 0.7%, top 2.9%; grade 1.2%, 11.0%
     - as 1.3; A1 adds RVT spares only
     - as 1.3; A1 adds RVT spares only
   * - static IR drop, top
     - 2% a rail; grade 1.8%
     - 1.51% VDD, 1.36% VSS (estimate)
     - 1.34% VDD, 1.36% VSS (estimate)
     - 1.57% VDD, 1.59% VSS (estimate)
     - 1.34% VDD, 1.36% VSS; grade 1.58%, 1.59% (estimate)
     - A1 1.34% VDD, 1.36% VSS (estimate)
     - ECO A1 1.34% VDD, 1.36% VSS; grade A1 1.58%, 1.59% (estimate)
   * - static IR drop, slice
     - 1% a rail; grade 1.2%
     - 0.93% (estimate)
     - unchanged
     - 1.15% VDD, 1.10% VSS (estimate)
     - 0.87% VDD, 0.88% VSS; grade 0.98%, 1.00% (estimate)
     - A1 0.87% VDD, 0.88% VSS (estimate)
     - grade A1 0.98% VDD, 1.00% VSS (estimate)
   * - power at TT, block
     - none
     - 206.7 mW (estimate)
     - 206.7 mW (estimate)
     - 242.2 mW (estimate)
     - 207.1 mW; grade 243.3 mW (estimate)
     - A1 207.2 mW (estimate)
     - ECO A1 207.3 mW; grade A1 243.3 mW (estimate)
   * - DRC and LVS
     - a stock block's classes
     - clean at both levels
     - clean at both levels
     - clean at both levels
     - clean at every level
     - clean at every level
     - clean at every level
   * - hand-off constraints
     - readable, resolved
     - sources copied
     - written per mode and corner, timing equal to the sources
     - written per mode and corner, timing equal to the sources
     - as 1.2, and resolved in flat timing, timing equal to the sources
     - as 1.3, and for A1
     - as 1.4, and for ECO A1 and grade A1 (144 comparisons)
   * - cells
     - about 96,000
     - 77,200
     - 77,200
     - 76,706 after synthesis
     - as 1.2 after synthesis, with 1,540 spares in the layouts
     - as 1.3; A1 uses 6 spares a slice and 33 in the top
     - as 1.3; A1 uses 6 spares a slice, 33 in the base and ECO tops and 34 in the grade top
   * - register files
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
     - 30
   * - throughput, latency, coverage, mutants
     - as the specification
     - met (testbench)
     - same RTL and testbench
     - same RTL and testbench, at 1 GHz
     - same RTL and testbench
     - A0 as 1.3; A1 testbench adds last and ID, coverage 100%
     - as 1.4; the A1 testbench at every A1 level
   * - spare cells
     - 1% to 3% a level, within 25 um
     - none
     - none
     - none
     - slice 280 (1.58%), top 420 (1.58%), farthest cell 13.9 and 21.8 um
     - as 1.3; A1 leaves 274 and 387 free, top two layers unchanged
     - ECO A1 leaves 387 free in the top; grade A1 274 and 386
