.. ===========================================================================
.. r23_metal_probes.rst : metal-only stage on the two probe changes
.. ===========================================================================

=================================================
R23 Metal-only changes on the probes, both levels
=================================================

R23 runs the metal-only stage (specification, section 13.5) on the two
probe changes of ``tests/probes`` (a new register and a changed next
state in the slice's release register, and the same in the top's release
arbiter across the spine's busiest cut), each on the routed base level of
release 1.3, built in the working tree from the sources of ``1384980``.
Its layouts are those of R22 byte for byte. Each probe was judged with
``make probe-signoff PROBE=LEVEL``, that is ``signoff run
tests/probes/LEVEL.toml --only logic,timing,layout,decks`` in its own
output folder. The probes are not releases, and ``make signoff`` and CI do
not run them.

1. The changes
==============

The cone script found one changed and one new register at each level,
and took every next state by resubstitution from nets that the level
already carries, so no gate of the probe's netlist was copied. The
mapping onto the islands' gates and the spares that the stage took are
listed below.

=================  ======================================  ======================================
Step               Slice probe                             Top probe
=================  ======================================  ======================================
changed register   ``u_release.rel_faulted``               ``u_release_arbiter.changed_delay_q[3]``
new register       ``u_release.release_parity`` on         ``u_release_arbiter.credit_toggle_q``
                   ``spare_i07_ff_1``                      on ``spare_i14_ff_1``
next states        old D OR (``rel_error``'s D AND NOT     old D OR NOT the new register's QN;
                   the new register's QN); reset AND       reset AND (``err_credit_q[2]``'s QN
                   NOT (``load`` XOR QN)                   XOR QN)
spare gates        2 AOI21, 1 OAI21, 2 INV in islands      1 AOI21, 1 OAI21, 1 NAND2, 1 INV in
                   i07 and i12                             islands i14 and i15
cells rewired      7 (5 gates, 2 registers)                6 (4 gates, 2 registers)
nets rerouted      13 touched, 17 changed in the DEF       11 touched, 12 changed in the DEF
layers changed     M1 to M6 (M5 110 and M6 17 segments)    M1 to M7 (M6 41 and M7 9 segments)
setup at SS,       +90.1 / +49.8 ps                        +131.8 / +131.8 ps
flow before/after
hold at FF,        +12.2 / +12.2 ps                        +9.2 / +9.2 ps
flow before/after
sign-off setup /   +72.8 / +11.7 ps                        +139.3 / +9.0 ps (base +139.3 /
hold               (base +99.8 / +11.7 ps)                 +9.0 ps)
=================  ======================================  ======================================

The flow's figures come from the stage's report, on wires extracted by
the flow (``reports/metal_change.rpt``), and the sign-off figures from the
probe runs. The slice's new logic lies on the path from ``rel_error``'s
D net to ``rel_faulted`` and costs 27 ps of the level's setup margin at
sign-off (40 ps in the flow's figure). The top's change lies on paths with
more margin and leaves the level's worst slack as it was. The top's new
register stands 7.8 um from the change's centre, west of the cut at
356.5 um, and its gates in islands i14 (337 um) and i15 (364 um), on both
sides of the cut, so the change's wires cross it. Nets "changed in the DEF" are counted by
comparing every net's routing with the released DEF: the router also
rewrote 4 neighbouring nets in the slice and 1 in the top (review row
R7-10).

2. Sign-off
===========

Both probes pass every check that they ran but the frozen check, which
fails on the layers that it holds:

::

  SIGNOFF FAIL rob_slice_probe (not signed off): 21 passed; failed: frozen; not applicable: antenna; ...
  FAIL  frozen       4 of 8 items passed
        fail layer/M5: 6 changes: _10994_ (VIA45 new at 54.108 60.924), _11990_ (VIA45 new at 93.708 41.676), ...
        fail layer/M6: 3 changes: _10994_ (VIA56 new at 54.108 62.288), eco_net_4 (VIA56 new at 55.308 64.336), ...
  SIGNOFF FAIL rob_top_probe (not signed off): 21 passed; failed: frozen; not applicable: antenna; ...
        fail layer/M6: 4 changes: _04246_ (VIA56 new at 352.764 83.28), eco_net_3 (VIA56 new at 360.204 87.568), ...
        fail layer/M7: 3 changes: _04246_ (VIA67 new at 352.784 76.048), eco_net_3 (VIA67 new at 361.36 86.544), ...

The frozen check's ``base_layers``, ``clock_tree``, ``pins`` and
``outline`` pass at both levels: no cell, tap or filler moved, and the
clock tree, pins and outline are those of the release. Equivalence with
the probe's synthesized netlist, the RTL check against the probe's RTL,
placement, routing, slack, electrical, LVS and DRC pass at both levels.
The power figures of the probe runs have no testbench activity, since the
bench was not run, and are not used.

The check holds the level's top two routing layers and the vias into
them (slice M5, M6, V4 and V5; top M6, M7, V5 and V6), which the stage
was meant to leave as they were, and it fails there. The router reroutes
each touched net whole, so the old wires of an existing net that gains a
load are removed on every layer, and new wires take via stacks to the
upper layers. A run of the slice probe with a global-routing layer
adjustment of 1.0 on M5 and M6 during the incremental route changed 107
M5 and 15 M6 segments against 110 and 17 without, so the adjustment was
dropped from the stage. The metal-only stage therefore does not yet meet
its aim of a change on the lower layers alone, and the probes stand as a
listed miss. The grid's straps are untouched: the ``SPECIALNETS`` section
of each probe's DEF equals the released one (compared by hash, not by a
committed script).

The frozen check was seen to fail once on a moved cell: a copy of the
slice probe's DEF with ``spare_i07_inv_2`` moved by 0.54 um gave

::

  fail base_layers: 2 changes: spare_i07_inv_2 (INVx1_ASAP7_75t_R gone from 54.108 50.22 R0), spare_i07_inv_2 (INVx1_ASAP7_75t_R new at 54.648 50.22 R0)

3. Run times
============

Synthesis of the probe takes 4 s at either level, the cone script 10 s,
the mapping onto spare gates under 1 s and the layout stage 5 s (slice)
and 8 s (top). The probe sign-off took 9 minutes for the slice and 14 for
the top, most of it the DRC deck.

4. Not covered
==============

- Hold at FF of a new register fed from a port, where the stage would
  need an island's buffer as delay (review row R7-2).
- A change at the 1 GHz grade or in the ECO revision (review rows R7-1
  and R7-8).
- A second change on a changed level (review row R7-7).
