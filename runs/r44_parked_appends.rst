.. ===========================================================================
.. r44_parked_appends.rst : parked appends and the surviving mutants
.. ===========================================================================

===========================================================
R44 Parked appends and the surviving mutants
===========================================================

Run R44 adds bench cases for a request that is parked behind an earlier
DMA read request of its QP, tries each kind of mutant that survives the
sign-off's draws with a copy of the RTL and the cases aimed at it, and
runs the sign-off command's bench, coverage and mutant checks at all 17
levels on the bench of ``a932150``. No RTL, constraint or layout
changed, so the layouts, timing, power and own checks of run R43 stand.

1. Parked appends
=================

Specification section 5.7 parks a new head that is appended to a flow
that is empty in the slice while the flow's latest record of a DMA read
request has no entry, and the record makes it a head when it retires.
The latency run now drives that case (``parked_appends`` in the bench,
also run alone as ``parked_append``). A translated request ``a`` of a
QP alone in the slice waits at the DMA output with ``dma_ready`` low. A
later request of the QP is accepted 2 to 46 cycles after ``a``'s
response, one case for each cycle, spread over the four slices. It is
answered 0 to 8 cycles after its append, with fault in every second
case, and ``dma_ready`` rises 10 to 30 cycles later. Four more cases
append chains of three to five requests with faults among them. Every request must leave in order
after ``a``'s DMA read request within 400 cycles of ``dma_ready``
rising, and no error completion may be offered before that request has
left.

The copies below ran in the four-state simulator, in every revision:

=====================================================  =================  ===========
Copy of the slice                                      ``parked_append``  ``latency``
=====================================================  =================  ===========
design                                                 pass               pass
records never take an append (``append_new`` at 0)     FAIL               FAIL
``~append_busy`` held at 1 (the drawn survivor)        pass               pass
=====================================================  =================  ===========

On the copy whose records never take an append, the run stops after 41
errors, the first one::

  ERROR at 750288, cycle 638: QP 600 seq 1 not released within 400 cycles

The survivor that the sign-off draws is the third row's change, not the
second's. In the mutant check's netlist it reads
``append_new = append_valid_q & (~busy | select)``, so the records see
appends to busy flows as well, and a record never misses an append that
it should take. The second row's change is ``append_busy`` itself held
at 1, and the bench caught it before these cases: with the bench of
``c39f730`` the latency run fails (one slice accepts 0.6185 requests a
cycle) and so does the random run (266 requests never released), and the
bench of ``e107bce`` also fails in ``parked_fault``.

2. The surviving mutants
========================

Each kind of survivor was applied to every instance of its line in a
copy of the RTL, and the copy ran every run of ``make sim``'s list for
its revisions (``age_long`` aside) in the four-state simulator, seed 1:
15 runs for A0, 16 for A1 and B0, 17 for E192. Probes were added to
copies of the design itself, as display statements, to count the cycles
in which a change could act.

===========================================  ================  ==============================================
Survivor (levels whose draws hold it)        Copy ran on       Result
===========================================  ================  ==============================================
next table's write mask bit 41 inverted      A0, A1, B0        every run passes. ``make prove-next-mask``
(A0, A1, B0 slices and their ECO and grade                     proves the bit reaches nothing in A0's slice
levels)                                                        (run record R09)
``~append_busy`` held at 1 (every slice)     A0, A1, B0, E192  every run passes, ``parked_append`` included.
                                                               Probe: no cycle of any run of the four
                                                               revisions appends to a busy flow whose latest
                                                               record has no entry
bit 10 of the error group held at 0          B0, E192          every run passes. Probe: 65 error marks in B0
(B0 and E192 slices)                                           (``faults`` 56, ``random`` 9) and 73 in E192
                                                               fall on group 10 with no other event of the
                                                               group in their cycle, and the copy passes
                                                               those runs. ``scripts/prove_b0_slice.sh``
                                                               with the copy as B0's flow state: ``FAIL
                                                               flow_state`` at step 3 (the other three
                                                               proofs pass)
bit 3 of the clamped age held at 0           A0, A1, B0, E192  every run passes, ``age`` and ``age_wrap``
(every top)                                                    with their clamped releases included
the store's holds on DMA read requests in    A0, A1, B0, E192  every run passes. Probe: no store entry is
the queue removed, every entry (every top)                     held by ``dma_before`` in any run
write enable held at 1 at every 128x64       B0, E192          every run passes
register file's macro pin (E192 tops)
===========================================  ================  ==============================================

The copy of the next table's mask was also run on E192, where it fails:
E192's other tables use the same 64x64 wrapper and read bit 41, so that
copy is not the survivor, which E192's draws do not hold.

No directed case showed any of the six. Integration notes section 13.5
gives the reason for each. Only two rest on a proof: the next table's
bit in A0's slice (run record R09) and E192's write enable, whose
wrapper was checked equal with ``scan_en`` at 0 (run record R34).

3. Sign-off checks
==================

``signoff run --only bench,coverage,mutants`` ran at every level on the
RTL and bench of ``a932150``, each level with its own output folder, four
levels and then two at a time, beside ``make sim``. All 51 checks pass.
Coverage is 100% of lines and branches at every level (A0's slice 237
lines and 71 branches, A0's top 823 and 303, B0's slice and top 243 and
75, 832 and 304, E192's 241 and 71, 830 and 300). The sign-off's latency run now ends at 257 us of simulated time
(R43: 247 us).

==================  ==================  ==================
Level               Mutants caught,     Control mutants
                    R43 / R44 (of 30)   R43 / R44 (of 20)
==================  ==================  ==================
rob_slice           28 / 29             19 / 19
rob_top             28 / 29             18 / 19
rob_slice_eco       28 / 29             19 / 19
rob_top_eco         28 / 29             18 / 19
rob_slice_a1        28 / 29             19 / 19
rob_top_a1          28 / 29             18 / 19
rob_top_eco_a1      28 / 29             18 / 19
rob_slice_g1000     28 / 29             19 / 19
rob_top_g1000       28 / 29             18 / 19
rob_slice_g1000_a1  28 / 29             19 / 19
rob_top_g1000_a1    28 / 29             18 / 19
rob_slice_b0        27 / 28             19 / 19
rob_top_b0          28 / 29             19 / 19
rob_top_b0_eco      28 / 29             19 / 19
rob_slice_e192      28 / 29             19 / 19
rob_top_e192        27 / 28             18 / 19
rob_top_e192_eco    27 / 28             18 / 19
==================  ==================  ==================

The gains are those of the bench of ``e107bce`` (record slot 2's write
select in the slices, a store entry's first mark and the arbiter's
``held_by_error`` compare in the tops); the cases of section 1 catch no
further survivor. The survivors are the six kinds of section 2.

4. Bench runs
=============

``make sim`` ran in full on ``a932150`` with four jobs
(``SIM_THREADS=1``) beside the sign-off checks: all 176 runs passed, 68
in the four-state simulator and 108 in Verilator with the clock ratio
runs, ``age_long`` in all four revisions in both simulators, in 43
minutes.

The sign-off command notes at every top level that the bench's runs took
47 to 57 s in all, against its advice of 40 s, with the machine loaded by
the other checks (R43, also loaded: 45 and 49 s, at E192's tops only).
The slice levels give no such note. Run alone with the machine otherwise
idle, the bench check notes 44 s at ``rob_top`` and 50 s at
``rob_top_e192``. The runs' simulated time grew by 1.5% against R43
(``rob_top``: 795 us in all, R43 783 us), while the wall time of runs
that did not change (``workload``, ``core_reset``,
``ring_reset,ring_release,clear_crossing``) is 4% below to 73% above
R43's, so most of the rise is the host's. The bench stays over the
advice, which slows the gate-level and mutant checks and fails none.

Continuous integration (``.ci/run``) passed on a clean clone of
``a932150`` with an empty home folder in 1,440 s, with four jobs of
three cores, the last minutes beside ``make sim``.

5. Not run
==========

* No layout, timing, power or own check ran; those of run R43 stand.
* The copies of section 2 ran in the four-state simulator only, and
  the probes on the design in the same runs.
* The append input, the clamped age and the store's holds have no proof
  that their survivors are unobservable; the protocol models drop the
  store's holds without failing (specification section 5.8), at their
  size.
