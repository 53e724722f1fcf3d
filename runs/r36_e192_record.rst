.. ===========================================================================
.. r36_e192_record.rst : derivative E192 recorded again after run R35
.. ===========================================================================

===========================================================
R36 Derivative E192 recorded
===========================================================

Run R36 recorded derivative E192's three levels again after the changes
of run R35: the picked entry's reads made defined in the RTL, the top's
measure for slice outputs that miss hold, and the top's rows under the
north pins kept free of cells. Every power and drop figure rests on the
register files' typical-only view and is an estimate; a figure at the
top that rests on the slice's timing view is one too.

1. Record run
=============

A clean clone of ``53a7435`` built E192's levels from committed files
(``make REV=e192 synth slice-final slice-views top-final eco``, 2 min 25
s on eight cores) and ran ``make REV=e192 signoff-e192
SIGNOFF_ARGS=--record`` (42 min), then ``make power-runs`` for E192's two
levels and both simulators on E192's RTL (``make sim-rtl-e192
sim-verilator-e192``). The final DEFs of the three levels equal those of
the working tree's build of the same commit byte for byte. The record
renewed E192's rows of ``runs/signoff.csv`` (``eb346c5``).

=========================  ==================  ==================  ==================
Figure                     ``rob_slice_e192``  ``rob_top_e192``    ``rob_top_e192_eco``
=========================  ==================  ==================  ==================
verdict                    SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup at SS                +115.5 ps           +82.8 ps            +37.6 ps
hold at FF                 +11.8 ps            +7.7 ps             +7.7 ps
flat setup / hold          --                  +60.6 / +7.9 ps     +37.2 / +7.9 ps
die area, goal             6,414 um2           43,524 um2          43,524 um2
                           (at most 6,415)     (at most 43,525)
power at TT, goal          14.26 mW            71.10 mW (block)    71.21 mW (block)
                           (at most 17.3)      (at most 83.2)
static drop VDD / VSS      0.28 / 0.37%        0.46 / 0.43%        0.46 / 0.43%
cells after synthesis      12,683              16,193              16,193
hold buffers               606                 1,298               --
coverage, lines/branches   187/187, 51/51      682/682, 255/255    --
mutants caught             29 of 30            29 of 30            --
=========================  ==================  ==================  ==================

The own checks on the same clone all passed: flat timing with four
``rob_slice_e192`` (base and ECO tops, each mode at SS and FF), scan
shift simulation (81 of 81 chains, base and ECO), four-state runs after
reset (6 of 6, base and ECO), targets (39 of 39), floorplan (41 of 41),
spare islands (slice 300 in 20 islands, 1.96%, farthest cell 13.4 um;
top 450 in 30, 1.59%, 21.0 um), the hand-off constraints (every mode and
corner timed equal to its source, base and ECO), the ECO checks (13 of
13: 117 of 32,415 top instances changed, 0.36%, 111 resized, 31 moved,
none added or removed; 822 clock cells unchanged; the slice unchanged)
and the ECO top's equivalence to the base netlist, and E192's unit proofs
against B0 (5 of 5).

The mutant survivors are those of R34: in the slice, bit 10 of the flow
state's error group stuck at 0, unobservable at the slice's ports; in the
top, a register file's write-enable behind its gate stuck at 1,
equivalent with the scan enable low. The testbench is locked, so no test
was added.

2. Against R34
==============

* The slice's setup rose from +88.9 to +115.5 ps. Synthesis of the
  changed RTL chose another mix of thresholds (SLVT cells after
  synthesis 200 in place of 477), and the layout holds 606 hold buffers
  in place of 663.
* The top's setup fell from +147.8 to +82.8 ps, flat from +79.5 to +60.6
  ps. The worst path is now the DMA ready input into its buffer's head
  clock gate, within the port's budget; R34's was the error buffer into
  the release buffers' keys. The top's setup repair at global route acts
  on the ring node's scan enables, timed on estimated clocks, and takes a
  different course from one layout to the next (run R35, section 2).
* The top holds 1,298 hold buffers (R34 1,395), none on any slice's
  release outputs (R34: 212 at slice 2, 10 at slice 1). After the tree
  the four slices' outputs met hold by 20.7, 46.2, 20.9 and 45.9 ps at
  FF, so the measure for outputs that miss 20 ps added no buffer.
* The rows under the north pins hold no cell (five blockages from 375.6
  um to the east edge). The ECO top's worst VDD drop is 0.46% at a
  register file, equal to the base top's, in place of R34's 1.31%.
* The busiest spine cut lies at x 318.8 um with 1,073 nets on 52.5% of
  the M2, M4 and M6 tracks (R34 by the same scan of 2.5 um steps: 331.2
  um, 1,100 nets, 53.4%; ``scripts/spine_cuts.py``).

3. Power on the bench's other runs
==================================

``make power-runs`` in the record clone, after the whole runs (not
release figures). Each top's run counted every slice with the 14.26 mW
of the slice's own sign-off run.

==================  ==========  ==========  ==========  ==============
Run                 E192 slice  E192 top,   E192 top    block with
                                block       own part    slices on the
                                                        same run
==================  ==========  ==========  ==========  ==============
workload            14.26       71.10       14.07       71.10
fill                10.51       63.81       6.79        48.84
faults              11.45       65.66       8.63        54.44
==================  ==========  ==========  ==========  ==============

The top's own part is its run's block figure less four times the slice's
workload figure. The last column adds four slice runs of the same
workload to the top's own part; a slice run takes the activity of the
top's first slice in the same testbench run.

4. Report excerpts
==================

``rob_top_e192``, run R36:

::

  PASS  power        4 of 4 items passed
        note: each rob_slice counts with the 14.26 mW of its own run
  goals power_mw 71.096 (at most 83.2)
  goals die_area_um2 43524 (at most 43525)
  slack setup/func/SS 0.082774 ns (at least 0), dma_ready to
        u_release_arbiter.u_dma_buffer.u_head_gate.u_icg/ENA
  ir drop/VDD 0.45943 % (at most 2), 3.22 mV at u_sequencer.g_macro[1].u_seq_rf.u_macro (41.268, 82.704)
  SIGNOFF PASS rob_top_e192: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``rob_top_e192_eco``, run R36:

::

  ir drop/VDD 0.45943 % (at most 2), 3.22 mV at u_sequencer.g_macro[1].u_seq_rf.u_macro (41.268, 82.704)
  frozen ports 0 changes; logic 0 changes; clock_tree 0 changes; outline 0 changes
  SIGNOFF PASS rob_top_e192_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``rob_slice_e192``, run R36:

::

  mutants all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  coverage lines 100 % (at least 90), 187 of 187 covered
  goals die_area_um2 6414 (at most 6415)
  SIGNOFF PASS rob_slice_e192: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

5. Pictures
===========

The routed slice, top and ECO top of R36, drawn by ``make e192-pictures``
and the rules of ``doc/images`` from the working tree's build of
``53a7435``, whose final DEFs equal the record clone's. Spare islands are
marked in magenta. The top's rows under the north pins, at the east end
of the north edge, hold no cell.

.. image:: ../doc/images/rob_slice_e192_routed.png
   :width: 500

.. image:: ../doc/images/rob_top_e192_routed.png
   :width: 700

.. image:: ../doc/images/rob_top_e192_eco_routed.png
   :width: 700

