.. ===========================================================================
.. r25_eco_flat_margin.rst : ECO revision's flat setup margin restored
.. ===========================================================================

================================================
R25 Translation output drivers of the ECO top
================================================

Release 1.3 left the ECO revision's flat setup margin (both levels, mode
``func``, SS) at +2.1 ps, against +11.0 ps in release 1.2 (R22, section
4). R25 traces that drop and changes the ECO script. The base levels were
rebuilt from ``74621c1`` in the working tree, with final DEFs byte for
byte those of R22, and ``make eco`` and the flat timing of the ECO top
were then run on them with the changed script. The base levels, the
slice and the base scripts are unchanged.

1. Worst flat paths before
==========================

Every one of the worst flat setup paths ends at a translation request
output. The five worst, from ``build/flat_timing_eco/func_ss.rpt``:

::

  xlt_req_valid (output)                999.6  997.5    2.1 (MET)
  xlt_req_data[10] (output)             999.6  997.4    2.2 (MET)
  xlt_req_data[21] (output)             999.6  993.0    6.6 (MET)
  xlt_req_data[38] (output)             999.6  992.2    7.4 (MET)
  xlt_req_data[60] (output)             999.6  991.4    8.2 (MET)

The worst path starts at ``u_xlt_request.u_buffer.head_valid_q``
(clocked at 512.8 ps), whose output (115.6 ps) runs through an inverter
(41.7 ps) and four ``BUFx2`` repeaters of the base (200.6 ps) along the
north row from x = 216 to 371 um. The last repeater, ``rebuffer3915``
(``BUFx2_ASAP7_75t_R``), stands at (407.2, 102.6) um, where the base put
it beside the pin on the north edge. The ECO moved the pin to
(465.1, 57.6) um, so that buffer now drives 103 um of wire (20.8 fF, a
slew of 172 ps) in 97.3 ps, and the wire adds 29.5 ps. The port budget's
reference register is ``g_release[3].u_release_buffer.u_queue.entry_q[283]``,
the register nearest the mean clock arrival over both levels.

All 98 translation outputs are in that state. Each is driven by a buffer
by the north edge (96 ``BUFx2``, a ``BUFx3`` and the port buffer of
``xlt_rsp_ready``), 59 to 121 um from its new pin. The ECO script's own
timing of the top, on the slices' timing views, read them at +3.0 ps
with the pins moved. Its repair, with a margin of 5 ps, resized a single
buffer and left them at +6.7 ps.

2. Cause
========

The drop from release 1.2 was traced on ``xlt_req_valid`` (+17.2 ps
there, +2.1 ps now), timed flat on both releases' layouts. The table
below splits the 15.1 ps that it lost.

=============================================  ===============  ===============  ==========
Part of the path                               Release 1.2      Release 1.3      Change
=============================================  ===============  ===============  ==========
last repeater and its wire to the east pin     106.0 ps         126.8 ps         -20.8 ps
register, inverter and the other repeaters     370.3 ps         357.9 ps         +12.4 ps
common clock path credit at the reference      33.1 ps          26.9 ps          -6.2 ps
launch against reference register              68.7 ps          69.1 ps          -0.4 ps
=============================================  ===============  ===============  ==========

The last wire grew from 16.5 to 20.8 fF, since 30 um of its route now
runs on M2 and M3 along the north row, where release 1.2 used M6 and M7.
The reference register moved from a slice register
(``u_slice1/u_pick.mask_high_above[3]``) to a register of the top's
release queue, whose clock leaves the translation buffer's branch one
level higher in the tree. The whole clock tree arrives about 25 ps
earlier than in release 1.2 (mean over both levels 504.9 ps, now
478.8 ps), which moves launch and reference alike.

The spare islands are not on these paths. The nearest island lies
14.6 um from any of the drivers, the islands at the east
edge (i28 and i29) lie below the translation pins, and the ECO added no
hold buffer. The cause is the drivers that the base left by the north
edge, together with a repair that judged them on the top alone: flat
timing takes the port budgets' reference register from both levels, and
there read the translation outputs 4.6 ps worse than the script did
(release 1.2: 5.4 ps better). The part that the clock tree gives (6.6 ps)
cannot change under the ECO's rules.

3. Fix
======

In stage 3 of ``eco/rob_top_eco.tcl`` every buffer that drives a
translation output from more than 40 um away is made a
``BUFx6f_ASAP7_75t_L`` before the repair (98 cells; the port buffer of
``xlt_rsp_ready`` stays do-not-touch). Setup is then repaired to 30 ps
instead of 5, which resized one more cell on the enable path of the
request buffer's head gate (``_19297_``, ``AO221x1`` from RVT to LVT).
Seventeen of the resized buffers and one neighbouring port buffer
(``port_buf10398``) moved by at most 0.6 um, and 284 nets were routed again by the sign-off
command's count. The variants that were tried on the same base are listed
below, with flat setup at SS.

==============================================  ==================  ================  =========================
Script                                          Changed instances   Flat setup, SS    Worst flat path
==============================================  ==================  ================  =========================
release 1.3 (repair margin 5 ps)                1                   +2.1 ps           ``xlt_req_valid``
drivers resized, margin 5 ps                    98                  +24.0 ps          ``xlt_req_ready`` to gate
margin 30 ps alone                              52                  +22.0 ps          ``xlt_req_data[92]``
drivers resized, margin 30 ps (kept)            100                 +39.4 ps          ``xlt_req_ready`` to gate
==============================================  ==================  ================  =========================

With the drivers resized and the margin at 5 ps, the rerouted neighbours
of ``xlt_req_ready`` added 2.5 fF to its wire and took 7.1 ps off the
gate's enable path, which the larger margin gives back.

4. Before and after
===================

The figures of the ECO revision before and after the change are listed
below. Flat timing is the project's own check (``make flat-timing`` with
the ECO's folder and constraints). The ECO top's figures come from
``signoff run signoff/rob_top_eco.toml --only slack,electrical``.

=======================================  ==================  ==================  ==================
Figure                                   Release 1.2         Before (R22)        After (R25)
=======================================  ==================  ==================  ==================
flat setup / hold, func, SS              +11.0 / +28.8 ps    +2.1 / +20.8 ps     +39.4 / +23.1 ps
flat setup / hold, func, FF              +253.4 / +7.7 ps    +266.6 / +9.5 ps    +270.5 / +9.5 ps
flat setup / hold, shift, SS             +578.0 / +28.8 ps   +601.3 / +20.8 ps   +600.9 / +23.1 ps
flat setup / hold, shift, FF             +852.3 / +7.7 ps    +861.1 / +9.5 ps    +861.5 / +9.5 ps
ECO top setup, SS                        +21.2 ps            +18.6 ps            +30.2 ps
ECO top output setup, SS                 +51.1 ps            +58.0 ps            +97.3 ps
ECO top hold, FF / SS                    +7.8 / +30.5 ps     +9.0 / +26.9 ps     +9.0 / +29.8 ps
translation outputs, script's timing     +5.6 ps             +6.7 ps             +51.6 ps
changed instances (script)               1 of 30,163         1 of 31,001         100 of 31,001
eco_changed_share (sign-off)             --                  0.00004             0.0044
=======================================  ==================  ==================  ==================

The ECO top's worst setup path is ``xlt_req_ready`` into the clock gate
of the request buffer's head register, as in every release, and its worst
hold path is unchanged (``u_xlt_request.address_entry_q[192]`` to the
scan input of ``address_entry_q[117]``). The flat worst setup path is now
that same gate enable:

::

  u_xlt_request.u_buffer.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1426.8 1387.4   39.4 (MET)
  xlt_rsp_ready (output)                992.8  946.1   46.7 (MET)
  u_xlt_request.u_buffer.u_tail_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1426.2 1368.6   57.6 (MET)
  xlt_req_data[60] (output)            1005.7  939.5   66.2 (MET)

``signoff run signoff/rob_top_eco.toml --only logic,timing,layout``
passed all 20 of its checks, among them the frozen check (ports, logic,
clock tree and outline, 0 changes), equivalence and electrical. Run with
the goals as well, it gave ``eco_changed_share 0.0043954 (at most
0.05)``, and the bench's four goals had no figure, since that run had no
bench. The project's ECO checks (``make check-eco``) passed 13 of 13:

::

  pass top ECO: 100 of 31001 instances changed, 0.32% (0 added, 99 resized, 18 moved, 0 removed; at most 5%)
  pass top ECO: no flip-flop added, 7795 in all
  pass top ECO: 828 clock cells on 830 clock nets unchanged

The equivalence check of the ECO top's netlist against the RTL
(``make equiv-eco``) passed.

5. Not checked
==============

DRC, LVS, the bench, the gate-level simulation, the scan shift
simulation and the hand-off views were not run on the new ECO top. The
drop from +11.0 to +2.1 ps was split on ``xlt_req_valid`` alone. The
route of the last wire on M2 and M3 in release 1.3 was not traced to a
cause in the router.
