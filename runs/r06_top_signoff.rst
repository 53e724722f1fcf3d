.. ===========================================================================
.. r06_top_signoff.rst : the top's back end and sign-off of both levels
.. ===========================================================================

==============================================
R06 and R07 Top back end and sign-off of both
==============================================

The top's clock tree balances its flip-flops against the latency inside
the slices, which their timing views give (about 215 ps at SS and 111 ps at
FF from the slice's clock pin). Its register files hang on the tree's root
through a short chain of buffers, so that they run ahead of the flip-flops.
The top routes on M2 to M7 and its GDS is merged with the slices' own.

=================================  ===========  ===========
Figure (R06, extracted)            SS           FF
=================================  ===========  ===========
top flip-flop arrival, mean        506.2 ps     271.8 ps
slice flip-flops, pin plus view    about 505    about 272
register files ahead of flops      58.5 ps      41.6 ps
top to slice, setup / hold         +223.8 ps    +25.2 ps
slice to top, setup / hold         +221.1 ps    +21.4 ps
=================================  ===========  ===========

The first whole sign-off of the top (R06) passed 23 checks and failed six.

::

  FAIL  structure  53 unread inputs ... xlt_rsp_data[100], xlt_rsp_data[101] ...
  ERROR rtl        read_slang: these cells are in no Liberty file and no
                   [[macro]]: $mem_v2
  ERROR power      power.macro_mw: fakeregfile_64x64 must be a macro of the
                   layout, with a power above zero
  ERROR ir         (the same)
  FAIL  drc        rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 :
                   40nm' at (303.97, 11.19) in rob_top ...
  FAIL  levels     rob_slice ... changed since: rtl/top/rob_fifo.sv ...

Bits [127:75] of the translation response are reserved, so they now stand
under ``[[allow]]``. The top's queues kept their entries in unpacked
arrays written one entry per gated clock, which the rtl check reads as
memory cells it cannot model. They are packed arrays now, with the same
function (commit ``c1c2e64``, the RTL freeze). The levels check failed only
because that change came after the slice's run.

The second whole run of both levels (R07, commit ``c1c2e64``) gave the
verdicts below.

::

  SIGNOFF PASS rob_slice: 27 passed
  SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: power, ir, drc

  rob_top  PASS slack 36 of 36        setup +0.140 ns SS, hold +0.007 ns FF
           PASS clocks 16 of 16       latency 514 ps SS, skew 23 ps, slew 38 ps TT
           PASS coverage 3 of 3       lines 100%, branches 100%
           PASS mutants 2 of 2        30 of 30, control 20 of 20
           PASS gatesim 22 of 22
           PASS levels 1 of 1

The top's power and IR checks stop on the locked limits, which give the
64x64 register file a power at the top although every such macro lies
inside a slice, whose own run counts it. Both stay open in
``signoff/pending``, and the top's static drop is not measured. The eight
DRC markers are pairs of edges 33 nm apart on M4, every 2.3 um along the
pin edge of slice 2's entry table (slice x 70.69 to 70.72), where the deck
draws the register file's LEF pins for a macro without layout. The slice's
own DRC passes on three different draws of 36 of its 77 windows, which may
all have missed this spot, so the slice can hold the same fault. The cause
is not yet found.

The project's own checks on the same layouts gave the results below.

==============================  ==========================================
Check                           Result
==============================  ==========================================
flat timing, func SS            setup +72.5 ps, hold +26.1 ps
flat timing, func FF            setup +370.9 ps, hold +7.6 ps
flat timing, shift SS / FF      setup +581.0 / +857.8 ps, hold as func
scan shift simulation           81 of 81 chains
four-state check after reset    6 of 6 control outputs known
floorplan check                 35 of 35
targets check                   38 of 39, top register files 31.0 ps
                                ahead at FF against 40 to 60
==============================  ==========================================
