.. ===========================================================================
.. r40_release_path_mends.rst : held error completions, long waits, layout
.. ===========================================================================

===========================================================
R40 Release path and age order: the cases the repairs left
===========================================================

Run R40 mends two defects that the repairs of run R38 left, in every
revision, with a bench test that fails before each mend, and the layout
misses of run R39. Every level is then laid out and signed off again in
run R41. Figures marked as estimates rest on the register files'
typical-only view.

1. The two defects
==================

The mends and their tests are listed below. Each test was run on the RTL
before the mend (the merge's first parent) and after it, in both
simulators.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Mend
     - Test, and its failure before the mend
   * - with ``dma_ready`` low, error completions held behind DMA read
       requests of their own QPs keep both error credits, so a third QP's
       error completion waits (review row R13-1)
     - the slice keeps a record of each DMA read request from its pick
       until the top's ``rel_sent`` pulse reports it sent on ``dma_*``, and
       parks the flow's next entry unless it has a response without fault
       (specification, section 5.7); no error completion then waits in the
       store for a DMA read request
     - ``dma_stall`` (chained to ``backpressure``): two, three and six held
       QPs, one QP with two faults and four QPs with two faults each;
       "error completion of QP 672 seq 0 still held after 400 cycles",
       8 errors in every revision; after the mend out 10 cycles after its
       response. The added ``stall_offer`` case requires ``err_valid`` at
       the later of 9 cycles after the DMA read request's transfer and 10
       after the response: on the parent the held completions rose at 3
       to 8 cycles after the transfer (18 errors)
   * - a head held by a long translation miss ranks as young once the
       slice's age epoch wraps (8 bits, 4 in E192)
     - two marks per entry, ``crossed`` (set at each toggle of
       ``now_age`` bit 14, cleared at allocation) and a copy of it loaded
       at each toggle, in place of the epoch (section 5.3)
     - ``age_long`` (``make sim`` only, 16,778,648 cycles, 1,050,009 in
       E192): A, held past 2^24 + 500 acceptances, granted second after B
       in every revision and both simulators; after the mend A, B, C, D
       (A0 and E192 in the four-state simulator). Before the mend it
       took 50 s (A0) and 9.7 s (E192) in the four-state simulator,
       929 s (A0) in Verilator

Both protocol models hold the records (four at their size) and check that
no error completion is picked while a DMA read request of its flow is
between its pick and ``dma_data``. The unmended message model fails its
liveness property with the DMA output stalled ("stalled DMA output leaves
error completions running", 1,231,424 states); the mended models pass
(``make model``, 6 min 43 s on two threads). A variant without each
parking or restore rule fails, and the store's holds on DMA read requests
never act. The models fixed two rules that the first RTL of the records
also needed: an append does not park in a record that retires in the same
cycle, and a retiring record's restore is dropped for an entry freed in
that cycle. The RTL has both.

The mends cost the slice area, listed below from synthesis (cells,
flip-flops, cell area in um2, estimated slack).

=============  ===============================  ===============================
Slice          before                           after both mends
=============  ===============================  ===============================
A0             15,770 / 2,788 / 3,887.2 / 9 ps  18,497 / 3,491 / 4,318.3 / 1 ps
E192           13,228 / 2,328 / 3,447.8 / 2 ps  15,841 / 2,907 / 3,822.2 / 4 ps
=============  ===============================  ===============================

The records and parked heads alone took A0 to 17,542 cells and 4,130.6
um2, the marks alone to 16,793 cells and 4,082.3 um2. On the fixed
outlines the slices start at 63.3% (A0), 63.4% (A1), 63.6% (B0) and
63.5% (E192) after scan, against 56% within one point. The outlines are
the slices' die-area goals and stay, so the floorplan check's utilization
target is open in ``signoff/pending``; the floorplan and target checks
report it as open and go on, as the sign-off command does for its own
pending rows.

2. The layout misses of run R39
===============================

* E192's top, setup -1.3 ps and slew 0.457 ns at one pin. The pin was the
  far end of a 214 um wire from a strong buffer that setup repair had left
  after the repair of design rules. The route stage now buffers each load
  over the slew limit halfway along its wire on extracted wires, and
  repairs setup once more ahead of hold. A trial that ran the repair of
  design rules on the global routes instead inserted 7,755 buffers (the
  router's own rules for nets near the slices) and left the scan ports 62.7
  ps short, and was dropped. On the unmended RTL the sign-off command's
  slack and electrical checks of ``rob_top_e192`` passed (+22.9 ps, hold
  +7.0 ps), and E192's flat timing +15.6 ps.
* A1's ECO top, VDD drop 2.47%. A1 keeps cells out of the top's two rows
  under the north pins, as E192 does: 0.94% on a trial of the unmended
  RTL.
* A1's register-file clock lead, 37.8 ps at FF against 50 +- 10 ps. The
  top's branch is cut and sized for the lead at FF, where it is checked,
  in the tree stage and on extracted wires; the trial gave 43.0 ps at FF
  (47.8 ps at SS).
* The ECO tops' equivalence proofs ended undecided because each release
  queue read its mark bit past its five entries, which is unknown in the
  RTL. The read is now defined, and the proof decides: EQUIVALENT (exit 0)
  on the top's synthesized netlist with the RTL's unknowns free, and
  NOT-EQUIVALENT on a copy with a stuck flip-flop behind ``dma_valid``.
  The proof now stops when the reference holds any unknown.

3. Findings on the way
======================

* With the mends E192's slice did not route: 16,720 tracks of overflow at
  the first routes, nearly all west of x = 20 um below the macros' top,
  and 325 violations after 28 passes. Its row margins are now held at
  half density below the macros' top (``SLICE_MARGIN_DENSITY``), which
  routed clean (setup +24.5 ps). The same blockage on the base outline
  took A0's slice from +59.8 to -121.9 ps at SS through detours of the
  global routes, so only E192 uses it.
* The slice's tree script took the first load of the clock port's net as
  the root buffer, which failed once the placement changed; it now looks
  for the buffer.
* Synthesis removes 186 registers of the top as unused (the error queue's
  QP field storage and ten data bits of each output buffer). They were
  left as they are.
