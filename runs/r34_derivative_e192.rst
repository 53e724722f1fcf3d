.. ===========================================================================
.. r34_derivative_e192.rst : derivative E192 to sign-off and its RTL freeze
.. ===========================================================================

===========================================================
R34 Derivative E192
===========================================================

Derivative E192 is revision B0's function and gates with 192 entries a
slice, on an outline derived from its own netlist (specification, section
17). Run R34 took its three levels, ``rob_slice_e192``, ``rob_top_e192``
and ``rob_top_e192_eco``, through the whole flow, judged two trials of the
top, and recorded the three levels from a clean clone (section 4). Every
power figure and drop below rests on the register files' typical-only
view and is an estimate; a figure at the top that rests on the slice's
timing view is one too.

1. RTL changes
==============

E192's RTL is B0's with the three copies in ``rtl/e192``; the size is set
by the package's ``ENTRIES``, and no other unit changes.

==========================  ==================================================  ==================================
File                        Change                                              Why
==========================  ==================================================  ==================================
``rob_pkg.sv``              ``ENTRIES`` 192; ``BLOCK_ID`` 0x524F_4502           specification, section 17.1
``rob_find_first.sv``       request and payload padded with zeros to 256        design review row DE-1: the tree
                            inputs                                              reaches its root only from a
                                                                                power of two
``rob_slice.sv``            descriptor bank 1 on two 64x64 (row                 section 17.3; review row DE-2 for
                            ``entry[5:0]``); the entry table on one 64x64 with  the decode
                            three 16-bit lanes (row ``entry[5:0]``, lane
                            ``entry[7:6]``); the response's entry field read
                            through vectors padded with zeros to 256 values
==========================  ==================================================  ==================================

``make REV=e192 prove-e192`` proves the find-first (at 192 and at 256
inputs), the free list, the pick and the entry state equal to B0's at
entries 0 to 191, with B0's inputs for entries 192 to 255 held as the
slice holds them (5 of 5 pass, 2 min on 2026-12-25; each proof failed on
a broken copy, listed in ``tests/proofs/e192/README.rst``). The dispatch's
credit counters and the slice as a whole are left to the bench.

The bench's E192 configuration (``+revision=e192``) runs every run with
192 entries, ``ID`` 0x524F_4502 and 192 entry credits, and adds the run
``tag_range`` (512 responses to entries 192 to 255 while bank 1's entries
wait: ``RSP_DROPPED`` rises by 512, ``FAULTS`` does not, and every
answered entry leaves with its own address). The sign-off allows twelve
runs a level, so ``tag_range`` and ``fill`` run chained in one
(``+test=tag_range,fill``). E192-only steps were added at the end of
``faults``, ``core_reset`` and ``fill`` for the mutants below; the runs of
A0, A1 and B0 are unchanged. Both simulators pass every E192 run (12 of
12), and B0's (11), A1's (11) and A0's (10) runs still pass. The
sign-off's coverage is 100% of lines and branches at both levels (slice
187 and 51, top 682 and 255), and its mutant check caught 29 of 30 in
each level (20 of 20 control mutants each). The survivors:

=======================================================  ===============================================================
Survivor                                                 Why it survives
=======================================================  ===============================================================
slice: bit 10 of the flow state's error group stuck at   unobservable at the slice's ports: ``in_error`` is read only
0 (B0's survivor of the same name)                       by an append; while the flow is busy, later requests already
                                                         leave as error completions by the walk's to-error bit and the
                                                         race rule, and the flow's last pick is then an error pick
                                                         whose empty mark opens the same gate in the same cycle. A copy
                                                         with the term held at 0 in all four slices passed all twelve
                                                         E192 runs with identical logs; B0's SBY proof of the flow
                                                         state, the same file, fails on it at the unit's ports (run R32)
top: a register file's write-enable pin stuck at 1       equivalent with the scan enable low: the write clock gate
behind the write clock gate                              passes an edge only where the write enable is 1. A Yosys
                                                         equivalence of the wrapper with and without the mutation,
                                                         scan enable at 0, matched every memory bit and the read data;
                                                         with the scan enable free the SBY miter fails at step 3
=======================================================  ===============================================================

2. First synthesis and outline
==============================

The first synthesis of E192 (``make REV=e192 synth``) gave 12,708 cells a
slice, 2,317 of them flip-flops (the plan's estimate: about 13,000; B0:
15,246 and 2,773), and 16,199 at the top (B0: 16,302). The 456 fewer
flip-flops are the six 64-bit tails of the entry vectors and the pick's
select. The floorplan script derived the slice from that netlist by
specification section 8.1's rule and the die by section 8.2's:

===================  ================================  ================================
Item                 E192                              B0
===================  ================================  ================================
register files       1,779.0 um2 (three 128x64, four   1,919.5 um2 (six 128x64, one
                     64x64)                            64x64)
cells with scan      1,822.4 um2                       2,151.1 um2
slice                101.520 x 63.180 um, 6,414 um2,   108.000 x 67.500 um, 7,290 um2
                     56.1%
die                  438.048 x 99.360 um, 43,524 um2   465.264 x 103.680 um, 48,239 um2
spine                36.18 um                          36.18 um
===================  ================================  ================================

The released floorplans of A0, the grade and B0 came out of the changed
floorplan script byte for byte, and the final DEFs of the base, grade and
B0 slices and tops rebuilt byte for byte with the changed tree and routing
scripts (compared with release 1.6's release run R33).

3. Trials
=========

The slice was judged at placement and global route with the path report
(``flow/slice/path_report.tcl``) and the congestion map before its
detailed route, and again on the final layout:

======================================  ===============  ===============  ===============  ===============
Path group, worst setup at SS           E192 placement   B0 placement     E192 final       B0 final
======================================  ===============  ===============  ===============  ===============
chain walk loop                         +224.6 ps        +264.1 ps        +128.8 ps        +131.4 ps
find-first into the pick's select       +274.8 ps        +257.8 ps        +97.8 ps         +124.1 ps
free list                               +202.6 ps        +168.0 ps        +100.4 ps        +132.9 ps
state-group gate enables                +290.9 ps        +326.4 ps        +95.5 ps         +86.7 ps
register-file port gate enables         +363.8 ps        +330.3 ps        +93.6 ps         +149.2 ps
whole slice                             +134.8 ps        +129.3 ps        +79.6 ps         +86.7 ps
======================================  ===============  ===============  ===============  ===============

Placement and final figures are the flow's timer (estimated wires before
the tree, extracted after it). The slice's global route left an overflow
of 307 (B0: 537), the tightest area at 110% of what detailed routing can
fill, and detailed routing ended with no violation. No path needed an
RTL change.

The top was built twice:

* T1, with B0's flow, before B0's hold report had been read
  (specification, section 17.8): setup +47.7 ps at SS, hold +8.8 ps at FF
  in the flow's final report, 2,073 hold buffers.
* T2, with hold repair free to use the kit's hold cells HB1xp67 to
  HB4xp67 (``HOLD_DELAY_CELLS``): +134.1 ps and +9.7 ps, 1,395 hold
  buffers, 1,159 of them hold cells. T2 is the recorded layout.

The hold buffers of T2 by endpoint, traced as B0's were (section 17.8):

===============================================  ========  =====  =====
Endpoint of the chain                            Base, A1  B0     E192
===============================================  ========  =====  =====
write skid buffer, main register only            5         372    243
write skid buffer, port net                      284       514    412
response distribution's input register           339       352    159
ring node's input register                       42        49     49
slice input pins                                 0         3      0
slice 2's release outputs into its release       0         0      212
buffer's spine register
other top flip-flops                             22        24     62
scan enables and test enables                    7         8      39
scan inputs of top flip-flops                    186       171    148
sequencer's flip-flops                           101       0      71
output ports                                     0         1      0
total                                            986       1,494  1,395
===============================================  ========  =====  =====

The 212 buffers between slice 2's release outputs and its release
buffer's spine register have no counterpart in B0 and were not traced
further. The top's global route left an overflow of 1,000 (B0: 466), most
of it on M6 (828), and detailed routing ended with no violation. The
busiest spine cut lies at x 332.5 um, over slice 3's west end, with 1,112
nets on 54.3% of the M2, M4 and M6 tracks (B0: 947 nets and 45.7% at
322.5 um; ``scripts/spine_cuts.py``). Neither shows room for a lower
spine, so it stays at 36.18 um (review row DE-5).

4. Record run
=============

A clean clone of ``03f3d60`` built E192's levels from committed files
(``make REV=e192 synth slice-final slice-views top-final eco``, 2 min 13 s
on cores 0 to 7; the three final DEFs equal by md5 those of the working
tree's trial T2), then ran ``make REV=e192 signoff-e192
SIGNOFF_ARGS=--record`` on cores 0 to 7 (21:52 to 22:33 UTC, 2026-12-25,
41 min): the three sign-off runs with ``--record`` and every own check,
in one command that exited 0.

::

  SIGNOFF PASS rob_slice_e192: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rob_top_e192: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS rob_top_e192_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The own checks on the same clone: flat timing of ``rob_top_e192`` with
four ``rob_slice_e192`` (setup +79.5 ps at SS, hold +9.7 ps at FF) and of
the ECO top (+37.4 and +9.7 ps), both modes and corners passing; the scan
shift simulation, 81 of 81 chains (longest 379), at the base and the ECO
top; the four-state run after reset, 6 of 6, at both; targets, 39 of 39
(register files 44.7 ps ahead of the flip-flops at FF in the slice, 48.1
ps in the top; SLVT 0.4% and 4.2%); the floorplan check with E192's
macros and die, 41 of 41; the spare report (slice 300 spares in 20
islands, 1.96% of the standard cells, farthest cell 13.4 um; top 450 in
30, 1.61%, 20.8 um); the hand-off constraints of the base and the ECO
revision, each timed equal to its source (largest difference 0.000 ps);
the ECO checks, 13 of 13, and the ECO top's equivalence to E192's RTL
(proved, scan enable low); and the unit proofs, 5 of 5.

5. Layouts against B0
=====================

Specification section 17.11 gives the sign-off figures of both levels
against B0's. In short: setup +88.9 / +147.8 ps (B0 +107.1 / +129.5),
hold +13.2 / +9.3 ps (B0 +12.3 / +7.4), flat +79.5 / +9.7 ps (B0 +92.5 /
+8.6), 71 and 99 gates (B0 79 and 99), 663 and 1,395 hold buffers (B0 658
and 1,494), SLVT 0.4% and 4.2% (B0 1.4% and 3.4%), wire 153,617 and
390,820 um (B0 192,527 and 397,479), drops 0.38% and 0.46% at the worst
rail (B0 0.31% and 0.47%), power 14.29 mW a slice and 71.35 mW the block
(B0 16.31 and 79.64 mW; goals 17.3 and 83.2 mW; budget 14.1 and 70.8 mW).

The slice's worst setup path in the sign-off runs from ``picked_entry_q[7]``
through the release stage's age arithmetic into ``u_release.rel_age[13]``
(+88.9 ps); the top's from the error buffer into a release buffer's head
key (+147.8 ps). The latest gate enables on the final layouts (flow's
timer): the slice's read gate of descriptor bank 0's high register file,
+93.6 ps, and entry group 0, +95.5 ps; the top's error buffer head gate,
+176.8 ps.

The power by class of cell (``scripts/power_breakdown.py``, mW):

==================  ==========  ==========  ==========  ==========
Class               B0 slice    E192 slice  B0 top      E192 top
==================  ==========  ==========  ==========  ==========
register files      4.834       4.832       3.795       3.794
flip-flops          0.978       0.833       2.300       2.299
clock gates         0.052       0.061       0.066       0.067
clock tree          0.698       0.672       1.260       1.354
hold buffers        0.021       0.020       0.434       0.175
repeaters           0.351       0.314       3.296       3.268
spares, other       0.174       0.155       0.461       0.441
fixed, per macro    9.200       7.400       2.800       2.800
total               16.308      14.288      14.411      14.198
==================  ==========  ==========  ==========  ==========

The top's columns are its own part; the block is that and four slices.
B0's columns are run R32's reports. The fixed register-file power falls
by 1.8 mW a slice (three 64x64 in place of 128x64, 0.6 mW each), and the
slice's other cells by 0.22 mW, against the budget's 0.4 mW (specification,
section 17.9). The top's hold buffers take 0.26 mW less than B0's.

On the bench's other runs, each level's configuration in ``tests/power``
gave the figures below (``make power-runs``; not release figures). E192's
``fill`` takes all 192 entries of each slice.

==================  ==========  ==========  ==========  ==========
Run                 B0 slice    E192 slice  B0 top own  E192 top
==================  ==========  ==========  ==========  ==========
workload            16.31       14.29       14.41       14.20
fill                12.56       10.54       7.18        6.92
faults              15.58       11.48       13.21       8.77
==================  ==========  ==========  ==========  ==========

B0's top columns are its run's block figure less four times its slice's
workload figure (run R32). In E192's two top runs the sign-off's figure
left the slices out, although its note says that each slice counts with
the 14.29 mW of its own run: the figure is the top's own cells and
register files alone, and stands here as given. E192's ``faults`` run
also holds the E192-only steps of section 1 (error marks on busy flows,
an all-faulted trial is in ``fill``), so its figures are not those of the
same run as B0's.

6. ECO revision
===============

The ECO script ran unchanged on the routed ``rob_top_e192``. Its change
table (``changed_instances.txt``) against B0's ECO revision:

==========================  ==================  ==================
Change                      B0 ECO (R32)        E192 ECO (R34)
==========================  ==================  ==================
added                       0                   0
resized                     100                 98
moved                       29                  27
removed                     0                   0
instances changed           106 of 32,921       98 of 32,167
clock cells changed         0 of 802            0 of 841
flip-flops added            0                   0
==========================  ==================  ==================

The sign-off's share, counted against the routed database, is 0.45% (at
most 5%). The frozen check keeps ports, logic, clock tree and outline.
The ECO top gives +42.7 ps of setup at SS and +9.3 ps of hold at FF
(flat +37.4 / +9.7 ps) and 71.47 mW, with its translation pins on the
east edge from 96.9 um down, in the base's order. Its worst VDD drop is
1.31% at a resized buffer in the top row at (397.1, 99.1) um, where the
base top's M5 straps end short of the north pins that the ECO revision
moves away (B0's ECO top: 0.47%); this was not traced further, and it
lies within the 2% limit.

7. Report excerpts
==================

``rob_top_e192``, run R34:

::

  goals power_mw 71.349 (at most 83.2)
  power: each rob_slice counts with the 14.29 mW of its own run
  slack setup/func/SS 0.14775 ns (at least 0), u_release_arbiter.u_err_buffer.tail_field_q[8]$_SDFFE_PP0P_/QN
        to g_release[2].u_release_buffer.head_key_q[15]$_SDFF_PP0_/D
  ir drop/VDD 0.45943 % (at most 2), 3.22 mV at u_sequencer.g_macro[1].u_seq_rf.u_macro (41.268, 82.704)
  levels rob_slice build/signoff/rob_slice_e192/report.json says PASS
  SIGNOFF PASS rob_top_e192: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``rob_slice_e192``, run R34:

::

  goals power_mw 14.288 (at most 17.3)
  slack setup/func/SS 0.088889 ns (at least 0), picked_entry_q[7]$_DFF_P_/QN to u_release.rel_age[13]$_DFF_P_/D
  equiv registers 2353 of 2353 registers' next states proved equal to the synthesised netlist
  ir drop/VSS 0.37729 % (at most 1), 2.64 mV at _14704_ (7.722, 26.46)
  SIGNOFF PASS rob_slice_e192: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rob_top_e192_eco``, run R34:

::

  goals eco_changed_share 0.0044625 (at most 0.05)
  frozen clock_tree 0 changes
  slack setup/func/SS 0.042669 ns (at least 0), xlt_req_ready to u_xlt_request.u_buffer.u_head_gate.u_icg/ENA
  SIGNOFF PASS rob_top_e192_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

8. Pictures
===========

``doc/images/rob_slice_e192_routed.png``, ``rob_top_e192_routed.png`` and
``rob_top_e192_eco_routed.png`` show the routed E192 levels with their
islands (``make e192-pictures doc-pictures``), drawn from trial T2's
layouts, which the record run rebuilt byte for byte.

The pictures now in ``doc/images`` are those of run R36's layouts (run
record R36, section 5).

9. Continuous integration
=========================

``make ci`` runs its checks as parallel jobs of one make, at most five
at once on three cores each, every sign-off run in a folder of its own;
synthesis of every build runs first. It adds E192's function checks,
E192's and B0's flow through placement with the placed slice's
equivalence, early sign-off and the floorplan and scan check, and E192's
unit proofs. The slice's timing views for the top's placement come from
the slice's placement, so CI no longer routes the slice, which was no
check. No check moved to ``make signoff``.

The first run of ``.ci/run`` on a clean clone of ``845f4fd`` failed after
366 s: the equivalence checker ended undecided on E192's placed slice
against its RTL, with every output pointed at and no register relation
found. E192's RTL reads its 192-bit entry vectors at the registered pick
index, whose eight bits could name entries 192 to 255 in a state that no
run reaches; such a read is unknown in the RTL and any value in the
netlist. With the RTL's unknowns taken as don't-care for E192 alone the
proof closes in seconds, and it reports not equal on a copy of the
placed netlist with one AND2 changed to OR2 (``a1d3251``). A run with a
reset held for two cycles instead used up its budget undecided.

``.ci/run`` on a clean clone of ``7004893`` with an empty home folder,
alone on the machine's 15 cores, then passed in 658 s (release 1.6: 1,594
s before E192's checks, one check after another).
