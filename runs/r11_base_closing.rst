.. ===========================================================================
.. r11_base_closing.rst : closing sign-off of the base revision
.. ===========================================================================

=================================================
R11 Closing sign-off of the base revision
=================================================

R11 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit ``0458924`` with an empty ``build/``. It rebuilt both levels from
the RTL of ``c1c2e64`` to GDS, ran the whole sign-off of the slice and of
the top with ``--record``, which renewed ``runs/signoff.csv``, and then the
project's own checks. The same run went on to the ECO revision, whose
results are recorded in R12.

Both levels of the base revision are signed off:

::

  SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the same layouts.

=======================================  ==============================================
Check                                    Result
=======================================  ==============================================
flat timing, func and shift, SS and FF   passed; func SS setup +69.6 ps, FF hold +9.8 ps
scan shift through every chain           81 passed, 0 failed
four-state check after reset             6 passed, 0 failed
targets not measured by sign-off         39 passed, 0 failed
floorplan check                          35 passed, 0 failed
proof of the slice's surviving mutant    table and slice parts passed
=======================================  ==============================================

1. Changes since R08
====================

The limits were copied again: the top's power names only the 128x64
register file, and both outlines are goals (7,291 and 55,274 um2). The
top's scan chains keep each clock gate's flip-flops together (R10), the
shared clock-tree and routing steps moved into ``flow/common`` without a
change in any database (R10), and the top's register-file clock branch is
sized after routing against the band of 50 +- 10 ps at both corners. In R08
that branch was sized at the slow corner only. The first try of this run,
from commit ``a79f296``, failed only on that target:

::

  FAIL top: clk register files 31.3 ps ahead of the flip-flops at ff (50 +- 10 ps)
  38 passed, 1 failed

The branch's lead shrinks by about 12 ps from the slow to the fast corner,
and one chain stage moves it by about 35 ps, so the last two chain stages
and the pin buffers are now sized together and aimed 5 ps above the plan.
The branch came out 61.4 ps ahead at the slow corner and 45.0 ps at the
fast one in the flow, and the target check reads 41.8 ps at the fast
corner.

2. Figures
==========

The figures of R08 and of this run are listed below, from the sign-off
command unless marked.

=====================================  =====================  =====================
Figure                                 R08                    R11
=====================================  =====================  =====================
slice verdict                          PASS (27 checks)       PASS (28 checks)
slice setup SS / hold FF               +81.7 / +15.1 ps       +81.7 / +15.1 ps
slice static drop (VDD)                0.93%                  0.93%
top verdict                            26 passed, power       PASS (29 checks)
                                       and IR open
top setup SS / hold FF                 +62.9 / +7.5 ps        +137.6 / +8.0 ps
top static drop (VDD / VSS)            not measured           1.51% / 1.36%
block power at TT, workload            not measured           206.7 mW
top hold buffers (path report)         3,087                  1,157
top cell area                          4,954.1 um2            4,600.3 um2
flat setup SS / hold FF (own check)    +63.5 / +7.4 ps        +69.6 / +9.8 ps
top register-file lead at FF (check)   40.0 ps                41.8 ps
cells, all levels                      77,200                 77,200
=====================================  =====================  =====================

3. Report excerpts
==================

Power and IR drop of both levels:

::

  rob_slice power total    46.75 mW on the run test=workload, mode func, corner TT
  rob_slice ir drop/VDD    0.92686 % (at most 1), 6.49 mV at regfile_clkbuf_62196 (22.896, 33.75)
  rob_slice ir drop/VSS    0.87629 % (at most 1), 6.13 mV at g_bank[0].u_high.u_macro_1781 (22.869, 34.02)
  rob_top   power total    206.7 mW on the run test=workload, mode func, corner TT
  rob_top   ir drop/VDD    1.5096 % (at most 2), 10.6 mV at u_sequencer.g_macro[0].u_seq_rf.u_macro (18.004, 102.144)
  rob_top   ir drop/VSS    1.358 % (at most 2), 9.51 mV at u_slice2 (287.354, 32.639)

Worst setup and hold of both levels:

::

  rob_slice setup/func/SS  0.081721 ns, u_entry_state.responded[200]/QN to u_pick.picked_select[86]/D
  rob_slice hold/func/FF   0.015063 ns, u_entry_state.head[117]/QN to tag_entry_pipe[1][2]/SI
  rob_top   setup/func/SS  0.13759 ns, wr_valid to u_wr_skid.u_spare_gate.u_icg/ENA
  rob_top   output_setup/func/SS 0.2227 ns, u_release_arbiter.u_err_buffer.head_valid_q/QN to err_valid
  rob_top   hold/func/FF   0.007965 ns, err_ready to u_release_arbiter.u_err_buffer.tail_valid_q/D

The power of the register files and the slices' paths in the top rest on
the register files' typical-only views and on the slice's timing view, so
the power, the drops and the timing at those pins are estimates.

4. Not run or not judged
========================

The sign-off command's DRC samples windows of the die (113 of the top's
564 in R10), so a DRC pass rests on that sample. The top's hold slack
stays small (+8.0 ps at FF, on the error port's ready input), though above
zero at every corner.
