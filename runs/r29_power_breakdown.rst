.. ===========================================================================
.. r29_power_breakdown.rst : where the workload power goes at every level
.. ===========================================================================

==============================================
R29 Power breakdown of the base and the grade
==============================================

R29 measures where the power of the block goes on the testbench's
workload, at both levels of the base (850 MHz) and of the grade g1000
(1 GHz), as the starting point of a later job that lowers it. No level,
RTL, constraint or flow was changed. The sign-off command's power check
was run alone on each level, and ``scripts/power_breakdown.py`` groups its
per-instance power by unit and by class of cell, traces the clock network
for the gated share of the flip-flops, and follows the release and
translation response buses. Every figure below comes from R29. Every total
holds the register files, whose power rests on their typical-only view,
so every total and share is an estimate.

1. Runs
=======

The power check was run once per level, one level at a time, on cores 8
to 11, from the working tree at ``bef0dfe`` (the uncommitted files of the
metal-only stage in the tree are not read by the check). The levels'
databases and netlists in ``build/`` were used as they stood, written
between 01:20 and 01:54 on the same day. The slice's final DEF is byte for
byte the one that its last whole sign-off run judged. The commands and
their wall times are listed below (2026-12-25, UTC).

===================  ========  =======  =======================================================
Level                Start     Wall     Command
===================  ========  =======  =======================================================
``rob_slice``        07:28:09  143.0 s  ``signoff run signoff/rob_slice.toml --only power
                                        --out build/signoff/power_rob_slice``
``rob_top``          07:30:35  166.1 s  ``signoff run signoff/rob_top.toml --only power
                                        --out build/signoff/power_rob_top``
``rob_slice_g1000``  07:33:53  127.6 s  ``signoff run signoff/rob_slice_g1000.toml --only power
                                        --out build/signoff/power_rob_slice_g1000``
``rob_top_g1000``    07:36:00  171.4 s  ``signoff run signoff/rob_top_g1000.toml --only power
                                        --out build/signoff/power_rob_top_g1000``
``rob_top``          07:38:55  169.4 s  the same with ``--only power,levels``
                                        and ``--out build/signoff/power_levels_rob_top``
===================  ========  =======  =======================================================

Each command was prefixed with ``taskset -c 8-11``. The power check ran
alone in each case and passed:

::

  PASS  power        3 of 3 items passed, 141 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: the power of fakeregfile_128x64, fakeregfile_64x64 is only what Liberty and
              power.macro_mw state, if anything, so power and IR drop are estimates
  figures: power_mw=46.76
  SIGNOFF PARTIAL rob_slice (not signed off): 1 passed; not run: lock, design, ...

Run alone, the check counts each slice of a top by the slice's Liberty,
which carries no power, so ``power_mw`` of a top is the top's own part.
In a whole run each slice counts with its own run's figure. The run with
``levels`` added was made to get that figure, and its ``levels`` check
failed, because the slice's GDS in ``build/`` is newer than the one its
last whole run judged:

::

  FAIL  levels       0 of 1 items passed, 0 s
        fail rob_slice: no run of its own has judged this GDS; see 'signoff help levels'
  figures: power_mw=20.099

The block figures below are therefore the top's own part plus four times
the slice's figure, which is the sum that a whole run forms. They equal
the figures recorded for release 1.4 (R28) to the last digit: 207.139 mW
and 243.319 mW.

Every run reports ``mode func, corner TT``. The configurations leave the
corner to the command's default, the typical one, and the check read the
kit's TT Liberty files (nominal 0.70 V) and the TT extraction. The
workload is the testbench's ``test=workload``: 9,315 ns at 1.176 ns (7,921
cycles) in the base and 8,000 ns at 1.0 ns in the grade, with ``ring_clk``
at 5 ns. It offers a work request on 0.747 of the cycles (the duty of
``wr_valid``), and each slice releases 0.188 a cycle.

The script ran in 7 s on a slice and 13 s on a top:

::

  python3 scripts/power_breakdown.py build/signoff/power_rob_slice \
      --netlist build/rob_slice/final.v --out build/power/rob_slice.txt

and likewise for ``rob_top`` (``build/rob_top/final.v``), the grade's slice
(``build/g1000/rob_slice/final.v``) and the grade's top
(``build/g1000/rob_top/final.v``). It checks that the netlist holds exactly
the instances and cells of ``instances.tsv`` before it reports. On a copy
of the slice's folder whose ``instances.tsv`` was cut off after 2 MB, it
failed with exit code 1 and wrote no report:

::

  power_breakdown: FAIL build/power/bad_rob_slice/power/instances.tsv line 39498 does not parse:
      FILLER_216_26	FILLERxp5_ASA

It also failed on that file cut at a line end (47,962 instances only in
the netlist), on a ``report.json`` without its power check, on a missing
netlist, and on the top's netlist given with the slice's folder.

2. Sign-off figures
===================

The figures of the power check are listed below in mW. The macro column
holds the register files' Liberty power and the fixed power that the
specification counts per macro beyond it (1.4 and 0.8 mW in the base,
1.65 and 0.95 mW in the grade). The register files' share rests on their
typical-only view, so every row is an estimate.

=====================  =======  ========  =========  =======  =======  ==========  =============  ======
Level                  Total    Internal  Switching  Leakage  Clock    Sequential  Combinational  Macro
=====================  =======  ========  =========  =======  =======  ==========  =============  ======
``rob_slice``          46.760   35.232    1.421      0.907    1.237    2.813       0.528          42.182
top's own part         20.099   13.555    3.468      0.275    1.548    2.609       3.718          12.224
block, base            207.139  --        --         --       --       --          --             --
``rob_slice_g1000``    54.895   41.475    1.661      0.909    1.498    3.307       0.604          49.487
top's own part, grade  23.738   16.060    4.070      0.308    1.728    3.046       4.626          14.338
block, grade           243.319  --        --         --       --       --          --             --
=====================  =======  ========  =========  =======  =======  ==========  =============  ======

3. Where the power goes
=======================

The block's power is split by class of cell below, in mW, as the four
slices and the top's own part give it. Clock-tree cells are the buffers
and inverters found by tracing every clock pin back to its port, and
hold buffers are the ``hold`` cells that the flow's hold repair adds.
Repeaters are the other buffers and inverters, and the spares are the
islands' cells.

==============================  ===============  ===============  ===============  ===============
Class                           Slice, base      Block, base      Slice, grade     Block, grade
==============================  ===============  ===============  ===============  ===============
register files (Liberty)        32.982           141.352          38.637           165.586
register files (fixed)          9.200            39.600           10.850           46.700
flip-flops                      2.772            13.635           3.258            16.006
clock tree                      1.236            6.454            1.497            7.672
repeaters                       0.388            4.623            0.441            5.326
other logic                     0.121            0.892            0.144            1.052
hold buffers                    0.018            0.311            0.019            0.664
spares                          0.041            0.226            0.048            0.265
clock gates                     0.001            0.042            0.001            0.048
total                           46.760           207.139          54.895           243.319
==============================  ===============  ===============  ===============  ===============

The register files take 87.4% of the block in the base and 87.2% in the
grade (estimates). Of the standard cells, the flip-flops take about half,
and the slices' flip-flops alone take 11.1 mW in the base. Leakage of the
standard cells is 0.037 mW for the whole block at TT, and 0.078 mW in the
grade.

The main units of each level are listed below (total power of the unit's
cells in mW). A cell without a hierarchical name counts with the unit that
reads its output, or else with the one that drives its inputs.

=============================  =========  =========  ====================================
Slice unit                     Base       Grade      Largest part
=============================  =========  =========  ====================================
seven register files           33.112     38.798     Liberty clock power (section 5)
``u_entry_state``              1.675      1.977      1,536 flip-flops, 1.576 mW
clock tree                     1.236      1.497      91 cells (114 in the grade)
``u_flow_state``               0.565      0.658      512 flip-flops, 0.525 mW
slice's own registers          0.405      0.465      250 input and pipeline flip-flops
``u_pick``                     0.359      0.413      304 flip-flops, 0.313 mW
``u_release``                  0.140      0.158      the slice's only clock gate
=============================  =========  =========  ====================================

=================================  =========  =========  ====================================
Top unit                           Base       Grade      Largest part
=================================  =========  =========  ====================================
``u_sequencer``                    9.721      11.399     two register files, 9.424 mW
clock tree                         1.510      1.684      749 cells (712 in the grade)
``u_xlt_request``                  1.365      1.689      repeaters 0.67 mW, flip-flops 0.58 mW
``u_release_arbiter``              1.040      1.181      flip-flops 0.44 mW (error queue
                                                         ``u_err_queue`` 0.24 mW in all)
``u_rsp_distribute``               1.003      1.293      repeaters 0.67 mW along the spine
``u_wr_skid``                      0.566      0.789      hold buffers 0.114 mW (0.361 mW)
``u_alloc_broadcast``              0.463      0.492      repeaters 0.35 mW along the spine
four ``g_release`` buffers         1.073      1.258      0.17 to 0.37 mW each
=================================  =========  =========  ====================================

4. Clock gating
===============

Every clock pin was traced back through buffers and clock gates to a
port, and a flip-flop counts as gated when an ICG's output lies on that
path. A gate's open rate is the duty of its enable net on the workload
(its test enable stays low). The figures are listed below.

========================================  ==============  ==============  ==============  ==============
Figure                                    ``rob_slice``   Top, base       Slice, grade    Top, grade
========================================  ==============  ==============  ==============  ==============
flip-flops (spares left out)              2,773           7,735           2,773           7,735
behind a clock gate                       152 (5.5%)      6,757 (87.4%)   152 (5.5%)      6,757 (87.4%)
clock gates                               1               79              1               79
flop-weighted mean open rate              0.188           0.113           0.186           0.112
clock edges reaching flip-flops           0.955           0.225           0.955           0.224
ungated flip-flops, power                 2.717 mW        0.893 mW        3.194 mW        1.041 mW
ungated, D never toggled                  2,022           559             2,022           559
========================================  ==============  ==============  ==============  ==============

The top's gates open as follows on the base's workload.

==============  ======  ==========  =============================================
Open rate       Gates   Flip-flops  Where
==============  ======  ==========  =============================================
below 0.01      33      3,641       release buffer entries (20 gates), error queue
                                    and error buffer (10), three others
0.01 to 0.05    1       96          core link's counter copy
0.05 to 0.10    26      1,248       translation request address entries
0.10 to 0.25    12      1,132       allocation broadcast and response distribution
                                    to each slice, release buffers
0.50 to 0.75    7       640         sequencer, response input, write skid,
                                    translation address and buffer, DMA buffer
==============  ======  ==========  =============================================

The slice gates only its release register (``u_release``, 152 flip-flops,
open 0.188). Its 256-bit state vectors run on the free-running clock: the
six entry vectors, the two flow vectors and the pick's one-hot select,
2,304 flip-flops that take 2.365 mW (2.781 mW in the grade). On this
workload only 24 of the 256 entries are used, since the allocation takes
the lowest free entry, and no response is faulted, so the faulted,
to-error and flow error vectors never change. An ungated flip-flop whose
D never toggles costs 1.03 uW (1.21 uW in the grade), which is the cost of
the clock edge alone.

5. Register files
=================

The register files' view charges 1.345 pJ for each edge of ``rclk`` and of
``wclk``, whether or not the port is enabled, so each macro takes 4.575 mW
of clock power at 850 MHz (5.380 mW at 1 GHz). Their port enables are high
on the share of cycles listed below. The idle clock power is the clock
power of the cycles in which the port is not enabled. All figures are
estimates on the typical-only view.

===================================  ==========  ==========  ===============  ===============
Register file                        Read duty   Write duty  Idle clock,      Idle clock,
                                                             base             grade
===================================  ==========  ==========  ===============  ===============
descriptor bank 0, each half         0.188       0.188       3.716 mW         4.379 mW
descriptor bank 1, each half         0           0           4.575 mW         5.380 mW
entry table, tail table, each        0.188       0.188       3.716 mW         4.379 mW
next pointers                        0.188       0.003       4.139 mW         4.872 mW
slice, seven register files          --          --          28.151 mW        33.149 mW
sequence numbers, each of two        0.37        0.39        2.81 mW          3.33 mW
block, 30 register files             --          --          118.2 mW         139.2 mW
===================================  ==========  ==========  ===============  ===============

Descriptor bank 1 holds entries 128 to 255, which this workload never
reaches.

6. Buses
========

Each bit of a bus was followed from its pin back through repeaters to its
source, and on to the first cell that is not a repeater. Toggle density
is transitions per clock cycle. Wire power is 0.5 C V\ :sup:`2` times the
bit's toggle rate, with C the extracted wire capacitance without pins, and
is an estimate. Where a repeater drives the wire, that power is already
part of the repeater's switching power. The base's figures are listed
below.

===============================  ====  =======  =======  =====  =====  =========  =========  =========  =========
Bus                              Bits  Mean     Max      Never  Read   Repeaters  Repeaters  Wire       Wire
                                       density  density                           (mW)       (pF)       (mW)
===============================  ====  =======  =======  =====  =====  =========  =========  =========  =========
release bus, slice 0 to the top  128   0.075    0.105    14     112    341        0.074      3.44       0.056
release bus, slice 1             128   0.074    0.102    14     112    188        0.040      1.98       0.032
release bus, slice 2             128   0.074    0.102    14     112    6          0.000      0.08       0.001
release bus, slice 3             128   0.074    0.103    14     112    164        0.033      1.50       0.026
``xlt_rsp_data`` at the port     128   0.488    0.645    0      75     414        0.155      0.31       0.031
response address, each slice     64    0.094    0.100    0      64     65 to 107  0.002 to   0.07 to    0.001 to
                                                                                  0.009      0.30       0.006
===============================  ====  =======  =======  =====  =====  =========  =========  =========  =========

The release bus is ``rel_addr`` and ``rel_fields``. Its address and length
bits toggle about 0.094 times a cycle, half the release rate. The bits
that never toggle are bits 37 to 47 of ``rel_fields`` (the upper sequence
number, which stays small on this workload) and bits 61 to 63 (the upper
age). The top reads none of bits 48 to 63, the age, since it takes
``rel_age`` instead. The slices' pins drive the buses at the top, and the
slice's Liberty carries no power, so the first wire from each pin is in
neither level's ``instances.tsv``. That wire is estimated at 0.001 to
0.004 mW per bus, and the slice's own run counts a 4 fF load on each
output instead. The reserved bits 75 to 127 of ``xlt_rsp_data`` toggle
as often as the others (0.50 a cycle) and are read by nothing.

In the grade the release buses carry 3.84, 1.30, 0.09 and 1.63 pF of
wire, and the port bus takes 0.212 mW of repeaters. The buses' repeaters,
sources and unattributed wires come to about 0.34 mW in the base and
0.47 mW in the grade, under 0.2% of the block.

7. Parts that could be reduced
==============================

The three largest parts that a later job could reduce are listed below,
each with its lever, an estimate of the saving and what the change needs.
Metal-only changes cannot make any of them. Under the specification's
rules for spare cells and metal-only changes (section 13), every cell,
tap and filler stays where it was placed and the base layers stay as
taped out, so no cell can be resized or given another threshold voltage,
and a change that needs a new clock gate cannot be made.

===============================  ===========  ===============  ===================================  =============  =========
Part                             Block, base  Saving, base     Lever                                RTL change     Revision
                                              (grade)
===============================  ===========  ===============  ===================================  =============  =========
register-file clocks on idle     118.2 mW     118 mW           port clock gates on the read and     yes, the two   full-mask
cycles (estimate)                             (139 mW)         write enables in the wrappers        wrappers
slices' state vectors on the     9.5 mW       5.8 to 7.4 mW    enables in the RTL, one clock gate   yes, entry,    full-mask
free-running clock                            (6.8 to 8.7 mW)  per group of eight entries or flows  flow and pick
                                                                                                    state
top's repeaters along the spine  3.07 mW      up to 0.41 mW    downsizing on the top's slack        no             full-mask
                                              (0.48 mW)
===============================  ===========  ===============  ===================================  =============  =========

Register-file clocks. The wrappers (``rob_rf_128x64``, ``rob_rf_64x64``)
clock both ports of every macro on every cycle. A clock gate on ``rclk``
enabled by the read enable, and one on ``wclk`` enabled by the write
enable, keep the function, since in the macros' model a read port that
is not enabled holds its data and a write port that is not enabled writes
nothing. The saving
is the idle clock power of section 5, less about 0.03 mW for 60 gates at
the top's measured 0.48 uW each. The gate adds its delay to the register
files' early clock branch, which the tree must restore, and the enable
must meet the gate's setup against that early clock. This estimate rests
entirely on the typical-only view, which charges a clock edge without an
access as much as one with. A real register file usually spends far less
on a cycle without an access, so the saving must be confirmed on the
macro's real power view before the RTL is changed.

Slices' state vectors. The 2,304 flip-flops of section 4 are rewritten
every cycle, with per-bit set and clear terms and no common enable, so
synthesis has no enable from which to build a gate. The estimate takes
each gated flip-flop as costing its idle cost times its gate's open rate
plus 0.16, the rest measured on the slice's gated release register
(0.362 uW a flip-flop at an open rate of 0.188). A gate per eight entries
is open on at most 0.75 / 32 = 0.023 of the cycles on average, since the
pipelines touch four entries in each 5.3 cycles (one allocation, response,
pick and walk step), so 0.03 is taken. The saving is then 2.365 mW x
(1 - 0.03 - 0.16), less 96 gates at 0.70 uW, or 1.85 mW a slice. The
head vector and the pick's select lie on the chain walk and the
find-first paths, where an enable would add logic to the grade's critical
paths (+29.7 ps at SS in the grade's slice, first line of the flow's final
report). With those two vectors left ungated, the saving is 1.44 mW a
slice. The tree's leaf buffers after each gate would save up to about
1 mW more a slice, which is not counted.

Top's repeaters. 11,357 buffers and inverters (11,479 in the grade) carry
the spine's buses and take 3.071 mW, 2.215 mW of it switching of the wires
that they drive, which does not fall with their size. One drive step
less at most halves a repeater's internal power, so the bound is half the
internal power of every repeater of drive x2 and above (0.823 mW, and
0.954 mW in the grade). The top has +131.8 ps of setup at SS in the
base and +57.6 ps in the grade (first line of the flow's final report,
against +139.3 and +75.5 ps in the sign-off of R28), so the grade leaves
less room. The share of the wires' switching that is the next stage's
input capacitance was not split out.

The smaller levers are listed below.

===================================  =============  ====================================  ==========
Lever                                Saving, base   How obtained                          Revision
                                     (grade)
===================================  =============  ====================================  ==========
enables for the top's 559 ungated    0.39 mW        0.483 mW (0.565 mW) x 0.81, as for    full-mask,
flip-flops whose D never toggled     (0.46 mW)      the slices                            RTL change
(error queue, event counters, ring
node, arbiter)
fewer hold buffers in the grade's    up to 0.31 mW  2,512 buffers take 0.588 mW against   full-mask
top (2,512 against 986 in the base)  (grade only)   the base's 0.239 mW x 1.176; the
                                                    grade keeps 15 ps of hold margin for
                                                    the write skid buffer's ports
threshold voltage                    under 0.04 mW  leakage of every standard cell at     full-mask
                                     (0.08 mW)      TT; SLVT cells take 0.019 mW
                                                    (0.059 mW)
===================================  =============  ====================================  ==========

8. Estimates and what was not measured
======================================

Every total, share and register-file figure in this record rests on the
register files' typical-only view and is an estimate, and so is the first
lever's saving, which rests on that view alone. The figures of the
standard cells do not depend on it, but the savings are estimates by the
methods stated, with no layout or synthesis of any lever.

The following was not run or not measured:

* Power at any corner but TT. Leakage at SS and 100 C, where the threshold
  voltage would matter more, was not measured.
* Glitch power, since the activity comes from a zero-delay simulation.
* A whole sign-off run of any level. The top's ``levels`` check failed on
  the slice's newer GDS, so the block figures are summed from the runs
  alone.
* The ECO revision and revision A1.
* Each slice's own workload at the top. Every slice counts with the
  slice run's figure, which takes the activity of one slice in the top's
  testbench.
* A workload that fills more entries or faults responses. This one uses 24
  of 256 entries and no faults, which sets the idle shares of section 5
  and the quiet vectors of section 4.
* Whether synthesis can infer clock gates. The project instantiates every
  gate through its wrapper.
* The release bus from the top's release buffers to the arbiter, which the
  bus trace of section 6 does not follow past the buffers' registers. Its
  cells count in the units of section 3.
