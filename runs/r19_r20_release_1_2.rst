.. ===========================================================================
.. r19_r20_release_1_2.rst : sign-off of the 1 GHz grade and release 1.2
.. ===========================================================================

=====================================================
R19 and R20 The 1 GHz grade signed off, release 1.2
=====================================================

R19 is the whole sign-off of both levels of the grade ``g1000`` with
``--record``, on the layouts of trial C of R18 with the reset and crossing
bounds at 1,000 ps, built in the working tree from the sources of commit ``a9e7c4e``. The
slice ran first, since the top reads its report, then the top. Both gave ``SIGNOFF PASS``, and their figures are the grade's
rows of ``runs/signoff.csv`` (commit ``9429a01``). The flow's own flat
timing, target check, scan and four-state checks and the 6 comparisons of
the grade's written hand-off constraints passed on the same layouts.

R20 is one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of
``9429a01`` (68 minutes), followed by ``make handoff`` (50 s). It is
release 1.2. Every level of both revisions and of the grade is signed
off:

::

  SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS rob_slice_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_top_g1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed: scan 81 of 81 chains and four-state 6 of 6 on
each of the base, the ECO revision and the grade, targets 39 of 39 and
floorplan 41 of 41 on the base and the grade, ECO checks 13 of 13, the
ECO equivalence, the mutant proof, flat timing in both modes at SS and FF
on all three, and 36 comparisons of written hand-off constraints with
their sources. The final DEFs of the base slice, base top and ECO top are
byte for byte those of R15, and those of the grade those of R19, so R20's
figures are the recorded ones. ``make handoff`` built
``build/handoff/base``, ``eco`` and ``g1000``.

1. Release 1.1 and the grade
============================

The figures of release 1.1 (R15) and of the grade (R19) are listed below,
from the sign-off command unless marked. Power and drop rest on the
register files' typical-only view and are estimates.

====================================  ======================  ======================
Figure                                Release 1.1 (R15)       g1000 (R19)
====================================  ======================  ======================
core clock                            1,176 ps                1,000 ps
slice setup at SS / hold at FF        +81.7 / +15.1 ps        +62.8 / +10.1 ps
top setup at SS / hold at FF          +153.5 / +7.8 ps        +90.2 / +9.6 ps
flat setup at SS / hold at FF (own    +69.6 / +7.7 ps         +49.4 / +8.9 ps
check)
slice cells after synthesis           15,144                  15,023
top's own cells after synthesis       16,702                  16,614
slice standard cells, final (own      17,432                  17,657
check, fill, tap and decap aside)
top standard cells, final (own        25,781                  26,402
check)
slice cell area                       2,377.2 um2             2,382.8 um2
top cell area                         4,617.8 um2             4,615.2 um2
SLVT share, slice (own check)         49 (0.3%)               271 (1.5%)
SLVT share, top (own check)           702 (2.7%)              2,155 (8.2%)
hold buffers, slice (final layout)    577                     471
hold buffers, top (final layout)      1,077                   1,319
placement utilization, slice / top    60.9% / 71.5%           61.0% / 71.5%
(flow, macros included)
power at TT, slice                    46.75 mW                54.77 mW
power at TT, block                    206.7 mW                242.2 mW
drop, slice VDD / VSS                 0.93% / 0.88%           1.15% / 1.10%
                                      (limit 1%)              (limit 1.2%)
drop, top VDD / VSS                   1.34% / 1.36%           1.57% / 1.59%
                                      (limit 2%)              (limit 1.8%)
busiest spine cut, M2, M4 and M6      985 crossings, 46.4%    1,077 crossings, 50.8%
(script)                              (356.5 um)              (316.5 um)
register-file lead at FF, slice /     45.3 / 46.6 ps          42.2 / 43.0 ps
top (flow report)
DRC and LVS                           clean                   clean
====================================  ======================  ======================

The top's extra SLVT cells are mostly the setup repair's rebuffering
cells along the spine (1,004 of 2,155). The top's extra hold buffers pad
input ports to flip-flops (1,029 of the 1,319, against 738 of 1,077, by
the class of each buffer's worst path in the flow's report). The busiest cut
moved west, over slice 2, and takes 50.8% of the three layers' tracks,
above the 46% that the outline was derived for, with a clean detailed
route at both levels.

2. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each level
and mode are listed below, from R19's sign-off timing reports, and those
of flat timing from the project's own check.

=================  =====  ======  ==========  ========================================================================
Scope              Mode   Check   Slack       Path
=================  =====  ======  ==========  ========================================================================
``rob_slice``      func   setup   +62.8 ps    ``u_entry_state.responded[72]`` to ``u_pick.picked_select[228]``, the
                                              pick's find-first
``rob_slice``      func   hold    +10.1 ps    input ``rsp_addr[50]`` to its capture register ``rsp_addr_q[50]``
``rob_slice``      shift  setup   +4.69 ns    ``u_release.rel_fields[12]`` to the output ``rel_fields[12]``, at 10 ns
``rob_slice``      shift  hold    +10.1 ps    as in func
``rob_top``        func   setup   +90.2 ps    release buffer 0's ``head_key_q[3]`` to the DMA buffer's
                                              ``head_data_q[81]``, the release arbiter's age compare
``rob_top``        func   hold    +9.6 ps     input ``xlt_rsp_data[36]`` to ``u_rsp_distribute.input_data[36]``
``rob_top``        shift  setup   +414.6 ps   ``rst_n`` to the core reset synchronizer's first stage, within the
                                              1,000 ps bound
``rob_top``        shift  hold    +9.6 ps     as in func
flat               func   setup   +49.4 ps    slice 2's ``u_free.free_entry[7]`` to ``free_entry[1]``, the
                                              allocation find-first
flat               func   hold    +8.9 ps     ``u_sequencer.read_length_q[11]`` to ``out_length_q[11]`` at FF
flat               shift  setup   +429.9 ps   ``rst_n`` to the core reset synchronizer's first stage
flat               shift  hold    +8.9 ps     as in func
=================  =====  ======  ==========  ========================================================================

In the slice's shift mode every path runs at the 10 ns shift period, so
its worst is an output with its 40% budget. The top's shift mode keeps
the reset bound of one functional period. Flat timing's worst setup
path is the allocation find-first, 13.4 ps below the slice's own worst
path, the class that review row R6-1 gives a flat step of 12.2 ps.

3. Report lines
===============

The top's sign-off in R19 gave, among its checks:

::

  PASS  slack        36 of 36 items passed, 213 s
  PASS  ir           2 of 2 items passed, 442 s
  PASS  drc          3 of 3 items passed, 584 s
  PASS  clocks       16 of 16 items passed, 778 s
  PASS  levels       1 of 1 items passed, 0 s
  slack min_period/func/SS 0.025434 ns (at least 0), u_slice0/clk
  drop/VDD 1.5736 % (at most 1.8), 11 mV at u_slice2 (287.28, 33.216)
  drop/VSS 1.591 % (at most 1.8), 11.1 mV at u_slice2 (287.354, 32.639)
  goals die_area_um2 48239 (at most 48239)
  SIGNOFF PASS rob_top_g1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the slice's:

::

  drop/VDD 1.151 % (at most 1.2), 8.06 mV at regfile_clkbuf_62229 (22.95, 33.75)
  drop/VSS 1.1023 % (at most 1.2), 7.72 mV at _24642_ (22.869, 34.02)
  total 54.77 mW on the run test=workload, mode func, corner TT
  SIGNOFF PASS rob_slice_g1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's timing view leaves the top 25.4 ps over its own minimum
period (``min_period`` at ``u_slice0/clk``). The slice's worst drop lies at
the register-file branch's pin buffer of descriptor bank 0, as planned.

The register-file inputs were timed by the flow's timer on R19's final
databases with the extracted parasitics of the flat check and the grade's
functional constraints, for review row R6-4. The worst are a write data
input of descriptor bank 0 at +35.0 ps of hold at FF and a read address
of the same bank at +58.3 ps of setup at SS in the slice, and a read
address at +31.1 ps and a write data input at +116.3 ps in the top's
sequence register files (estimates).

4. Pictures
===========

The routed slice and top of the grade are shown below.

.. image:: ../doc/images/rob_slice_g1000_routed.png
   :width: 400
   :alt: Routed rob_slice of the 1 GHz grade

.. image:: ../doc/images/rob_top_g1000_routed.png
   :width: 700
   :alt: Routed rob_top of the 1 GHz grade

5. Not run
==========

Flat timing runs at SS and FF only, not at TT. The ECO revision is not
built at this grade (architecture plan, section 12). The top's power and
drop were measured for trial C alone, not for the other trials of R18.
