.. ===========================================================================
.. r41_record_stopped.rst : first record run of the mends, stopped
.. ===========================================================================

===========================================================
R41 First record run of the mends, stopped after A0's base
===========================================================

Run R41 started the record run of run R40's mends from a clean clone of
``7d2a677`` at 00:42 (UTC, 2026-12-27): every variant's layout first, two
at a time, then ``make signoff SIGNOFF_ARGS=--record`` line by line. It
was stopped at 01:12, during ``rob_slice_eco``, because the base levels
had shown three misses that each need a change before a record can pass.
Its layouts all routed, and ``make handoff`` built the hand-off views of
every variant (exit 0).

1. What it found
================

``rob_slice`` gave ``SIGNOFF FAIL`` on its mutants alone, and
``rob_top`` on its gate-level simulation and on the slice's failed
sign-off. The lines from the reports are below.

::

  FAIL  mutants      1 of 2 items passed, 331 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  FAIL  gatesim      0 of 22 items passed, 319 s
          fail synth/test=workload: fails from seed2, seed3, ones: %Error: rob_slice_dma_record.sv:146:
          Assertion failed in rob_tb.dut.u_u_slice0.u_dma_record
  FAIL slice: clk register files 66.8 ps ahead of the flip-flops at ff (50 +- 10 ps)

* Mutants. Of the draw's survivors, five sit in the new logic or next to
  it: the age marks' copy gate held open (an entry then clamps after one
  quarter boundary), the response restore of a parked entry (twice), one
  record slot's write select, and a node of the free list's find-first.
  The bench gained checks for them (run record R42).
* Gate-level simulation. The top's runs hold the slices as RTL with every
  register at a random start. Before the first reset the slice's local
  reset copy could read high over random records, and the records' two
  simulation assertions stopped every run at 1 ns. The assertions are
  gone (``69aca40``); the protocol models check the records' bound.
* Register-file clock lead of the slice. The slice's tree grew with the
  new flip-flops (3,531), and the smallest pin buffer within the slew
  limit left the register files 72.2 ps ahead at FF in the tree stage and
  69.5 ps on extracted wires. Stages now go in ahead of the branch's head
  until the lead is within 5 ps above 50 ps (``2154f11``): A0's slice
  takes two, 47.7 ps at FF on a trial layout.

2. Figures
==========

The figures of the two levels signed off are listed below; the other
levels were not signed off in this run.

==========  ========  ==========  =========  ==============  ==========
Level       Verdict   Setup (ps)  Hold (ps)  Failed          Took
==========  ========  ==========  =========  ==============  ==========
rob_slice   FAIL      +83.6       +10.6      mutants         5 min 34 s
rob_top     FAIL      +108.8      +8.8       gatesim, levels 13 min 48 s
==========  ========  ==========  =========  ==============  ==========

The own checks of the base ran: flat timing, the scan shift simulation (83
chains) and the four-state run passed, the floorplan check passed with
the slice's utilization open (63.3%), and the target check failed on the
slice's register-file lead alone.
