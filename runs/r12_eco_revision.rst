.. ===========================================================================
.. r12_eco_revision.rst : ECO revision on the routed base top
.. ===========================================================================

================================
R12 ECO revision on the base top
================================

The ECO revision was first built on the routed top of R08, as described
from section 2 on. Its closing build is part of the closing run R11, which
rebuilt the base from a clean clone of ``0458924`` and then ran ``make
eco`` on a copy of that base, the whole sign-off of both ECO levels with
``--record`` and the project's own checks of the ECO. Section 1 gives
that result.

1. ECO on the base of R11
=========================

The script moved the 228 translation pins from the north edge to the top
of the east edge in the same order and routed their 177 nets again. No
endpoint missed the repair margin, so no cell was added, resized or moved
at either level, and the clock tree is that of the base. Both ECO levels
are signed off:

::

  SIGNOFF PASS rob_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The main figures of the ECO top are listed below next to those of the
base top of the same run, from the sign-off command unless marked.

=======================================  =====================  =====================
Figure                                   Base (R11)             ECO (R11)
=======================================  =====================  =====================
translation pins                         north edge             east edge, same order
translation and DMA budgets              40% and 40%            52% and 50%
setup at SS, worst                       +137.6 ps              +35.8 ps
                                                                (``xlt_req_ready`` into the
                                                                request buffer's gate)
output setup at SS, worst                +222.7 ps              +112.4 ps (``xlt_req_data[43]``)
hold at FF, worst                        +8.0 ps                +8.1 ps
changed instances (frozen check)         --                     0 of 26,042, share 0
nets routed again                        --                     177
static drop VDD / VSS                    1.51% / 1.36%          1.51% / 1.36%
flat timing func SS setup / FF hold      +69.6 / +9.8 ps        +39.5 / +9.8 ps
                                         (own check)            (own check)
=======================================  =====================  =====================

The frozen check passed on the port list, the logic, the clock tree and
the outline of the top, and on the ports, netlist, logic and clock tree of
the slice. The ECO's port budgets bound in the mode ``eco`` at all three
corners (``input_delay/eco`` and ``output_delay/eco`` hold). The project's
ECO checks passed 13 of 13, the scan shift simulation on the ECO netlist
81 of 81 chains and the four-state check 6 of 6. The equivalence check
proved the ECO top's netlist equal to the RTL of ``c1c2e64``:

::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The script's own timing of the ECO's ports at SS on extracted parasitics,
before any repair, is listed below. The translation inputs lose 37 ps to
the longer wire from the east edge to the request buffer's clock gate.

=====================  ==================  ==================
Ports                  Base pins           East pins
=====================  ==================  ==================
translation inputs     +79.1 ps            +42.0 ps
translation outputs    +97.6 ps            +55.3 ps
DMA input              +81.4 ps            +80.2 ps
DMA outputs            +104.2 ps           +109.6 ps
=====================  ==================  ==================

2. First build on the base of R08
=================================

The ECO script of commit ``6d3230b`` ran on a copy of the routed top of
R08 with the ECO constraints, on four threads. It moved the 228
translation pins from the north edge to the top of the east edge in the
same order, took up the wires of their nets and routed them again, and
timed the result on extracted parasitics. No endpoint was under the repair
margin of 5 ps, so the repair stage changed no cell, and the ECO revision
has the base top's cells and clock tree exactly. The script as changed in
``bc328ef`` rebuilds the same DEF and netlist byte for byte. The router
ended with no violation after each route and after fill, and the
incremental global route stored no congestion marker.

The port slack with the ECO budgets, from the script's own timing at SS
and FF on extracted parasitics, is listed below. The translation inputs
lose 24.7 ps to the longer wire from the east edge to the head gate of the
request buffer, and this path is also the worst of the whole top.

===============================  ====================  ==============
Figure                           Base, north pins      ECO, east pins
===============================  ====================  ==============
translation inputs, setup SS     +45.1 ps              +20.4 ps
translation outputs, setup SS    +44.6 ps              +31.0 ps
DMA input, setup SS              +53.6 ps              +53.6 ps
DMA outputs, setup SS            +83.5 ps              +81.3 ps
translation inputs, hold FF      +11.1 ps              +22.7 ps
DMA input, hold FF               +26.5 ps              +26.5 ps
top setup SS / hold FF           +61.0 / +7.4 ps (1)   +20.4 / +7.4 ps
cells added, resized, moved      --                    0 of 34,773
nets routed again                --                    179
router DRC after fill            0                     0
===============================  ====================  ==============

(1) With the base budgets of 40%, as in R08.

Paths into the slices are timed on the slices' timing views, and paths at
the register files on their typical-only view, so the top's figures are
estimates.

The repair path of the script was tried on the same base with a setup
margin of 40 ps, to see the locking, legalization and routing of changed
cells work. It resized six buffers, one of which legalization moved by one
site, and routed clean with the worst setup at +46.6 ps. A try of that
margin with hold repair padding every end under 5 ps added 900 hold
buffers (2.91% of the instances), where the base hold is +7.4 ps, so the
script pads only the ends that miss, as the base route does. Neither
layout was kept.

Sign-off budgets
----------------

The locked top limits give the translation and DMA ports 40% in the mode
``func``, and the first ``[[timing.port]]`` entry that matches a port binds.
The ECO configuration was run with ``--only sdc`` against the base
constraints (``-D constraints=rob_top``), where the ECO's budgets must
fail. With the ECO's entries under ``input_pct`` in mode ``func``, and
again under ``input_ns``, the check passed with the base's 471 ps, so the
locked 40% entries had bound. The ECO configuration therefore times the
functional constraints a second time in a mode ``eco``, in which the
ECO's entries are the first to match. Against the base constraints that
mode failed as it should:

::

  FAIL  sdc          28 of 30 items passed, 909 s
          fail input_delay/eco: dma_ready: [0, 0.471] ns against the mean clock arrival at SS
          (min at most 0, max at least 0.588); ... xlt_req_ready, xlt_rsp_data[0], xlt_rsp_data[10]
          and 74 more: [0, 0.471] ns against the mean clock arrival at SS (min at most 0, max at least 0.61152)
          fail output_delay/eco: dma_data[0], dma_data[100], dma_data[101] and 126 more: [0, 0.471] ns ...
          xlt_req_data[0], xlt_req_data[10], xlt_req_data[11] and 95 more: [0, 0.471] ns against the
          mean clock arrival at SS (min at most 0, max at least 0.61152)

The same lines also named the work request, error and ring ports, which had
no entry in mode ``eco``. The locked functional budgets of those ports are
now repeated for that mode in the configuration.

With the ECO constraints, the timing group of the ECO configuration
(corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) passed, 8 of 8, in all three modes:

::

  pass setup/func/SS: 0.023046 ns (at least 0), xlt_req_ready to u_xlt_request.u_buffer.u_head_gate.u_icg/ENA
  pass output_setup/func/SS: 0.056734 ns (at least 0), u_xlt_request.u_buffer.head_data_q[27]$_DFF_P_/QN to xlt_req_data[27]
  pass hold/func/FF: 0.007532 ns (at least 0), u_sequencer.out_age_q[12]$_DFF_P_/QN to u_alloc_broadcast.fields_q[111]$_DFF_P_/SI
  pass input_delay/eco: holds at 3 corners
  pass output_delay/eco: holds at 3 corners

Frozen design and equivalence
-----------------------------

The frozen check of the top, from the base's routed DEF, passed on the
port list, the logic, the clock tree and the outline, with no cell added,
removed, resized or moved and 179 nets routed again. The slice's ECO
revision is the base slice copied, and sign-off refuses a DEF start equal to
the final layout ("frozen.start is the final layout itself"), so the slice
is frozen against the base netlist (ports, netlist, logic and clock tree
pass) and the project's target check compares its placement, pins and
outline with the base.

The equivalence check proved the ECO top's netlist equal to the RTL of
``c1c2e64``, with the four slices and the two register files compared at
their pins, ``scan_en`` held low and the scan outputs taken off both
designs. It failed, as it should, on a copy of the netlist with two
translation request outputs swapped.

The target check's new ECO part (``make check-eco``) passed 13 of 13
items. ``tests/cases/eco_bad_layouts.py`` writes faulty copies of the ECO
layouts, and the check failed on each of them, exiting 1:

::

  FAIL top ECO: east edge order of the translation pins equals the base north order
       (first difference at 2: xlt_req_data[1], base xlt_req_data[0])
  FAIL top ECO: no flip-flop added, 7736 in all (1 added, first extra_flop)
  FAIL top ECO: 720 clock cells on 722 clock nets unchanged (1 added, removed, resized or moved,
       first clkbuf_leaf_0_clk)
  FAIL top ECO: 2000 of 34773 instances changed, 5.75% (0 added, 0 resized, 2000 moved, 0 removed;
       at most 5%)
  FAIL slice ECO: 369 other signal pins in place (1 moved, first alloc_valid)

Given the base layout as the ECO one, it failed on the edge and the order
("0 of 228 translation pins on the east edge").

Sign-off runs
-------------

The sign-off runs of the ECO configurations, each with ``--only`` and its
own output folder, are listed below in the order they were made.

=====================================  ==============================  ==========================================
Configuration and groups               Constraints                     Result
=====================================  ==============================  ==========================================
slice: lock, frozen                    --                              frozen error: DEF start equals the layout
slice: frozen, netlist start           --                              pass
top: lock, frozen                      --                              pass, 179 nets routed again
top: frozen, placement, goals          --                              eco_changed_share 0; bench goals not run
top: sdc, ECO entries in ``func``      base (``-D constraints=...``)   pass: the locked 40% bound
top: sdc, ECO entries as ns            base                            pass: the locked 40% bound
top: sdc, ECO entries in ``eco``       base                            fail on the ECO's ports, as intended
top: timing group                      ECO                             8 of 8 pass
top: lock, design, logic, placement,   ECO                             9 pass; goals: the bench's four not run
goals
slice: lock, design, logic,            --                              10 of 10 pass
placement, goals
slice: timing group                    base slice's                    8 of 8 pass, setup +81.7 ps, hold +15.1 ps
=====================================  ==============================  ==========================================

Not run
-------

On that first build, DRC, LVS and the whole sign-off of either ECO level
were not run, and neither were power, IR drop, flat timing across both
levels, the scan shift simulation and the ECO's own timing views. All of
these ran on the base of R11 (section 1).
