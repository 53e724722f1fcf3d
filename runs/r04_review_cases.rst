.. ===========================================================================
.. r04_review_cases.rst : the second review's cases and the mutant check
.. ===========================================================================

==============================================
R04 Second review's cases and the mutant check
==============================================

The two cases of the second review of the plan (design review rows R2-1
and R2-2) were fixed in the RTL before it was first simulated. To show
that the testbench holds them, each fix was taken out of a copy of the RTL
and the testbench was run on it in the two-state simulator.

========================================  ==============  ====================================
Copy                                      Run             Result
========================================  ==============  ====================================
no to-error on a match with a faulted     race            fails: QP 575 seq 1 leaves as a DMA
tail (R2-1)                                               read request, expected status 2
                                          faults, random  pass
no error credit at the pick (R2-2)        faults          fails: error completion of QP 13
                                                          seq 4 before seq 0 of the QP
                                          backpressure    fails: QP 6 seq 130 before seq 93
design as committed                       all ten         pass
========================================  ==============  ====================================

The first run of the sign-off mutant check on ``rob_top`` stopped before
any mutant, because the unmutated workload failed on the RTL as the check
reads it: a queue pair's second request got sequence 0 again.

::

  error run: with no mutant on, run test=workload of rob_tb does not pass on
  the RTL as Yosys reads it: ... cycle 1248: DMA read request of QP 687 seq 0,
  which is not outstanding (next is seq 1)

The sequencer built its register-file write mask with a part-select at a
variable position. That reading turns it into an out-of-range select of a
16-bit constant, which the two-state simulator fills with values of its
own, so writes reached the other three lanes of the row. Removing the
sequencer's clock gates changed nothing, which ruled out a race between
gated clocks. The mask is now an explicit decode of the lane, and the check
draws its mutants.

==================  ==========================  ==========================
Configuration       All modules (26 of 30)      Control logic (14 of 20)
==================  ==========================  ==========================
rob_slice           passed, 1 survivor          passed
rob_top             23 of 30, failed            passed, 2 survivors
==================  ==========================  ==========================

The top's survivors change the rotating pick order, the error class that
travels with the pick, one candidate of the free-entry search, age bits 13
to 15 and the end of the reset sweep. The interface datasheet now states
the pick order within a slice and the arbiter's age order, so that the
testbench can observe them, and the miss stands in ``signoff/pending``.
