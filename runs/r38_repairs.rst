.. ===========================================================================
.. r38_repairs.rst : repairs of five RTL defects, a constraint and two checks
.. ===========================================================================

===========================================================
R38 Repairs of the RTL, a constraint and two own checks
===========================================================

Five defects of the RTL were found after release 1.7, each in every
revision that holds the file: the clear sequence's counter read, the
release path under ``dma_ready`` low, the ring node after a ring reset,
the age compare of long waits and the ring crossing under a ring reset. A
layout constraint did not do what its reason said, and the scan shift
simulation and the four-state run simulated placed netlists. Run R38 made
each repair, with a bench test that fails before it and passes after it,
and built trial layouts of every variant; run R39 (its own record) is the
sign-off of every level. Timing figures below are the flow's own timer on
trial layouts unless a sign-off run is named, and rest on the register
files' typical-only view.

1. Repairs and their tests
==========================

Every test below was run on the RTL before its repair in both
simulators and failed there on A0, A1, B0 and E192 alike, and passes on
the repaired RTL in both simulators on all four. ``make sim`` on the RTL
of ``d9e874b`` passed all 168 runs: 15 runs on A0, 16 on A1 and B0 and 17
on E192 at 850 MHz in both simulators, and the ring and reset runs on all
four at core periods of 5.0 and 1.0 ns in Verilator (40 runs).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Repair
     - Test, and its failure before the repair
   * - counter read after a clear ends
     - the core link copies the counters and raises its acknowledge six
       cycles after capture, when the clear's outcome has reached them
     - ``clear_ignored`` (chained to ``race``): 48 clears over 6 leads and
       4 core phases; 13 of 24 ignored clears read the old count in the
       frame after ``STATUS`` bit 1 fell
   * - error completion behind DMA read requests of other QPs
     - a DMA pick spends only a release credit and an error pick only an
       error credit; an error store of two entries a slice beside the DMA
       queue, with per-QP order flags; twelve candidates in the arbiter
     - ``dma_stall`` (chained to ``backpressure``): a fresh QP's error
       completion must leave within 20 cycles with 0 to 12 DMA read
       requests waiting; "not out within 20 cycles" at 3, 6 and 12
       waiting (11 errors)
   * - ring node after a ring reset
     - the core-ready and acknowledge synchronizers, the handshake and the
       counter copies take no ring reset
     - ``ring_release`` (chained to ``ring_reset``): reads at edge 5
       returned 0 for a count of 5, ``STATUS`` bit 0 low at edge 3 (27
       errors)
   * - age compare beyond 65,536 acceptances
     - the slice writes the epoch of each stamp into the entry table's
       spare bits; every release waiting in the top carries two marks of
       the age range's quarters
     - ``age_wrap`` (chained to ``latency``): A, held past 66,010
       acceptances, granted second in the slice and in the top (2 errors)
   * - ring reset during a clear's handshake
     - the handshake runs through a ring reset, the command is loaded only
       as the request rises and is held until acknowledged
     - ``clear_crossing`` (chained to ``ring_reset``) and the watch of the
       clear command at the core link in ``make sim``: "clear command
       changed from valid 1 QP 3ff to valid 0 QP 000 while the core link's
       synchronized request is high"

The runs are chained to existing ones because the sign-off allows twelve
bench runs a level; the ``faults`` and ``fill`` runs stay alone, since
the power runs name them.

The first repair of the age compare put two marks on every slice entry
(513 flip-flops a slice: A0's slice 15,151 to 16,123 cells, 3,829 to
4,021 um2 of cells). On the slice's fixed outline that gives about 58.6%
after scan against the starting utilization of 56% within one point, and
A0's outline, derived from its netlist, would have grown past its die
goal. It was reverted (``d12100c``) for the epoch, which costs 25
flip-flops a slice at 24 bits. At 24 bits B0's slice still came to 57.3%
after scan (15,976 cells), and E192's to 57.0% at 8 bits, so the epoch is
8 bits (``9eb9ecb``), 4 in E192 (``d9e874b``): B0's trial slice 56.9%,
E192's 56.96%. The age order holds for waits in a slice below 2^24 - 2^16
acceptances, 2^20 - 2^16 in E192.

2. The constraint and the own checks
====================================

In the layout constraints the crossing's ``set_max_delay`` from ``clk`` to
``ring_clk`` outranked the multicycle path of ``scan_en``, so every ring
scan enable and ring-node gate enable was timed at one core period. A
bound from the port to ``ring_clk`` now outranks it (``dbc493c``). A
two-register case in the static timer:

=====================================  ===============  ===============
``scan_en`` to                         before           after
=====================================  ===============  ===============
a ``ring_clk`` register, required      1,147 ps         9,379 ps
a ``clk`` register, required           9,344 ps         9,344 ps
=====================================  ===============  ===============

On E192's trial top with the corrected constraints, the route stage's
setup repair at global route found one failing endpoint (-6.9 ps, slice
to top, estimated clocks) and took its repair back; no ``scan_en`` path
was among them.

The scan shift simulation and the four-state run now take each level's
final netlist (``a208848``, ``b073694``). On E192's trial build of the
released RTL both passed on the final netlists (81 chains, 6 outputs).

3. Findings on the way
======================

* The error stores, order flags and arbiter raise the top's flip-flops on
  ``clk`` from 7,735 to 8,467 with spares (A0), which made 20 chains of
  424 against the limit of 400. The top now has 22 chains on ``clk``, so
  ``scan_in`` and ``scan_out`` are 71 wide; A0's trial top has chains of
  384 or 385 and the ring chain of 220 (``ec0e5e5``, ``c4f96f8``).
* The metal-only stage could not carry A1's change onto the repaired A0:
  A1's ``last`` now comes from the error store, and its selection into
  the error queue's bit 28, built of 95 spare cells, ended at -268.5 ps
  of setup at SS in the stage's report. Since every mask changes anyway,
  A1's levels and its ECO top are laid out from A1's RTL by the whole
  flow (``37713cb``); the stage stays in the tree and runs at ``1cca680``.
* Every slice keeps its released outline (``06ac061``): A0's outline is
  derived from its netlist, and a few more cells would have widened it
  past its die goal of 7,291 um2 by a step.
* The review of the changed release path and ring crossing gave design
  review rows R13-1 to R13-4. R13-1 is serious and open: with
  ``dma_ready`` low, two error completions of a slice held behind DMA
  read requests of their own QPs keep both error credits, and another
  QP's fault in that slice then waits for ``dma_ready``. It is stated in
  the interface datasheet, section 4.6, and no bench run checks it. R13-3
  (the command reloaded while the request was low, seen at ``clk`` equal
  to ``ring_clk``) was repaired (``2bdbbed``), and ``make sim`` now runs
  the ring and reset runs at core periods of 5.0 and 1.0 ns.

4. Trial layouts
================

Each variant was built on the repaired RTL before the record run, in the
working tree, while the repairs landed; their figures went into the
choices above (scan chains, A1's flow, the outlines, the epoch's width)
and are not a record. Run R39 gives the figures of every level.

5. Not done
===========

* No bench run checks design review row R13-1's case, which fails.
* The protocol models were brought to the new release path separately
  (section 5.8 of the specification gives their result).
* The probe copy of the slice's release module (``tests/probes``) no
  longer builds with the repaired slice; the probes run at ``1cca680``.
