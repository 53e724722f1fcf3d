.. ===========================================================================
.. r09_next_mask_mutant.rst : the slice's surviving mutant proved equivalent
.. ===========================================================================

==============================================
R09 Surviving mutant of the next table's mask
==============================================

The slice's mutant check on commit ``86ae1de`` (``--only mutants``) caught
29 of 30 drawn mutants and 20 of 20 in the control logic. The one survivor
inverts a bit of the next table's write mask at the register file's pin.

::

  PASS  mutants      2 of 2 items passed, 76 s
          note: survivor 10 (all): rtl/lib/rob_rf_64x64.sv:16: u_next_table.wr_mask[41]
          inverted at pin wmask_in of u_next_table.u_macro

Bit 41 is bit 9 of lane 2 of a next-pointer row. Each 16-bit lane holds one
entry's successor in bits [7:0] (specification, section 2). Bits [15:8] are
written as zero and never read, because the walk takes only the eight
successor bits from the lane of the picked entry. With the mutant, lane 2's
writes leave bit 41 as it was and the writes of the other lanes set it to
zero. No read of that bit reaches a port, so no testbench run can see the
mutant. The sign-off check cannot prove this itself, because its proof cuts
the register file out and compares its pins. For the same reason, the
equivalence checker reports the mask pin as the only difference when a
synthesized copy of the mutated RTL is compared with the RTL.

The mutant was therefore proved equivalent, and no test was added.
``scripts/prove_next_mask.sh`` (``make prove-next-mask``) runs two proofs,
and the mutant is equivalent at every port of ``rob_slice`` only when both
pass. The first runs PDR on the wrapper with its behavioural model against
a copy with the mask bit inverted (``tests/cases/next_table_miter.sv``).
From the same start, every read data bit other than 41 agrees. The second
cuts every flip-flop, register file and the clock gate of the slice open
into shared inputs and compared outputs, and proves by SAT that holding
bit 41 of the table's read data low or high changes no output, no
flip-flop's next state and no macro pin. The state of the mutated slice
therefore stays equal to that of the design, except for bit 41 of the
table, and so do its outputs. At the top, the slice is reached only
through its ports.

::

  PASS table: read data bits other than 41 agree
  PASS slice: read data bit 41 reaches no output, flip-flop or macro pin

The proof was seen to fail on bad inputs. For bit 33, a successor bit, the
slice part fails (``SAT proof finished - model found: FAIL!``), and the
table part fails in step 2 when it is told to ignore bit 40 while bit 41
is mutated. Held low and high, read data bits 0, 7, 16 and 33 reach the
slice's state, and bits 8, 15, 40, 42 and 63 do not, which matches the
lane layout. A copy of the RTL with mask bit 33 inverted, outside the
repository, fails four of five testbench runs in the two-state simulator,
and the copy with bit 41 inverted passes all five.

::

  workload: DMA read request of QP 40 seq 6, which is not outstanding (next is seq 9)
  latency:  DMA read request of QP 40 seq 1, which is not outstanding (next is seq 3)
  faults:   error completion of QP 9 seq 1, which is not outstanding (next is seq 3)
  race:     BENCH PASS
  fill:     DMA read request of QP 493 seq 1, which is not outstanding (next is seq 3)

The figures before and after are listed below. The testbench, the RTL and
the mutant draw are unchanged, so the sign-off figures stay as they were.

=================================  ====================  =========================
Figure                             Before                After
=================================  ====================  =========================
slice mutants, all                 29 of 30, 1 survivor  29 of 30, survivor proved
                                   not explained         equivalent
slice mutants, control logic       20 of 20              20 of 20
slice bench                        11 runs pass          11 runs pass
slice coverage, lines / branches   100% / 100%           100% (183) / 100% (51)
top bench                          11 runs pass          11 runs pass
top coverage, lines / branches     100% / 100%           100% (675) / 100% (259)
=================================  ====================  =========================

The after column comes from ``--only bench,coverage,mutants`` on the slice
and ``--only bench,coverage`` on the top. The top's mutant check was not run
again, since nothing that its runs use changed, and stays at 30 of 30 and 20
of 20 from R06. The sign-off count stays at 29 of 30, because its own proof
stops at the register file's pins. The table part starts both copies from
zero, as for a mutant that sign-off proves, and the slice part holds for
every state. No whole sign-off run was made.
