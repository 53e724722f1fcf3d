.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=============================
Rodingite-ROB design review
=============================

The architecture plan was reviewed against concrete cases before design
work began. Each case was worked through the plan step by step, covering
ordinary operation, limits, errors and mode changes, and the area, timing
and routing budgets. Only faults that could be shown with a failing case
were kept, and the plan was changed as the table states. The error path was
reviewed again after it changed, which gave rows R2-1 and R2-2, and the
storage map once more after the first synthesis, which gave row R3-1. The
closed base layout and the ECO revision were read class by class against
their own reports, which gave rows R4-1 to R4-4. The derivation of the
lowered spine was worked through with concrete cases before its first
layout, which gave rows R5-1 to R5-5. The plan of the 1 GHz grade
(specification, section 12) was worked through with concrete cases on
release 1.1's databases, timed again at 1,000 ps, which gave rows R6-1 to
R6-8. One trial layout of the grade had been built before that review.
The plan of the spare cells and the metal-only stage (specification,
section 13) was worked through with concrete cases on the spared layouts
and on the two probe changes, which gave rows R7-1 to R7-12. The spared
layouts and the probes had been built before that review. The section on
revision A1 (specification, section 14) was worked through with concrete
cases against A0's routed levels before A1's layout, which gave rows R8-1
to R8-8. The section on revision A1 on the ECO revision and the grade
(specification, section 15) was worked through with concrete cases against
the routed levels of the ECO revision and the grade and the A1 levels that
the metal-only stage built from them, each timed before and after the
change, which gave rows R9-1 to R9-6. The section on revision B0
(specification, section 16) was worked through with concrete cases before
B0's RTL was relied on, on release 1.5's routed slice with a gate put in
front of each register file's clock pin in a copy held in memory, on the
kit's Liberty tables and in a co-simulation of A1's and B0's slice state
units, which gave rows R10-1 to R10-4. The plan of derivative E192 was
reviewed once against concrete cases before its RTL, which gave rows DE-1
to DE-6, and the specification's section on E192 (section 17) was worked
through with concrete cases on E192's RTL, with bench runs on it and on a
copy without the tag decode, which gave rows R11-1 to R11-4. The first
E192 top had been built before that review. Run R34's recorded result was
read once against its figures and reports, which gave rows R12-1 to
R12-4. The changed release path (credits by kind, the error store and the
twelve-candidate arbiter) and the changed ring crossing were worked through
with concrete cases on their RTL, with simulations of the cases outside the
bench, which gave rows R13-1 to R13-4. The slice's age epoch in the entry
table was not part of that review. The mends that followed, the slice's
records of DMA read requests in flight with its parked heads and the two
age marks per entry in place of the epoch, were worked through with
concrete cases on their RTL, with syntheses of each revision's slice and
bench runs on copies with probes, which gave rows R14-1 to R14-4. The
last column names the test or run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A faulted response set only the faulted bit, but a head needed the
       translated bit to be picked. The faulted head was never picked, its
       slice ran out of entries, and in-order acceptance stopped the block.
     - serious
     - An entry is eligible when it is a head and responded, faulted or
       not.
     - testbench run faults, message model
   * - DR-2
     - An append read the tail of a one-entry flow in the cycle that the
       tail was picked. The walk found no link and marked the flow empty,
       the link went into a freed entry, and the new request never left.
     - serious
     - The append stage compares the old tail with the picks of the same
       and the previous cycle. On a match the new entry is a head at once
       and the walk does not empty the flow.
     - protocol pipeline model, testbench run races
   * - DR-3
     - A QP's first request was translated and its second faulted. With
       separate queues the error completion left while the DMA read request
       still waited on ``dma_ready``.
     - serious
     - One release queue per slice in pick order carries both kinds, and
       the arbiter holds a release while an earlier one of its QP waits on
       the other output.
     - testbench run faults, scoreboard of every run
   * - DR-4
     - The pick learned a release's kind only from the row it read, so a
       full error queue stalled every flow of the slice.
     - serious
     - A per-entry to-error bit is set by a fault, by an append to a flow
       in error and along the walk, so the pick knows the kind. The stall
       that remained is fixed by R2-2.
     - testbench run backpressure
   * - DR-5
     - With ``xlt_req_ready`` low and entry credits left, tags kept
       returning into a full request queue. A tag was dropped, and its
       request and entry were lost.
     - serious
     - Dispatch also holds a credit for the translation request queue that
       counts the tags in flight.
     - testbench run backpressure
   * - DR-6
     - After a core reset alone, an entry that had waited on a miss was
       reused, and the stale response landed in it with another QP's
       address.
     - serious
     - The translation unit shares the core reset and sends no response
       for an earlier request. A response to an entry that is not waiting
       is dropped and counted. An epoch in the tag was not taken, because
       it needs a register that survives the reset and a reset of both
       domains still defeats it. The integration notes state the residual.
     - testbench run resets
   * - DR-7
     - A ring write of a clear arrived during a core reset. The node took
       the frame and the command was lost without a sign.
     - serious
     - The node sets a status in every addressed frame and returns a
       command it cannot deliver as not taken, for the master to repeat.
     - testbench run resets
   * - DR-8
     - A head held by a miss while more than half the age range was
       accepted compared as the youngest, and its slice was passed over
       until the count wrapped.
     - minor
     - Age distances are clamped to a quarter of the 16-bit range.
     - testbench run age
   * - DR-9
     - The reset synchronizers used the kit's asynchronous-reset flip-flop,
       which has no scan version, so they could not be scanned.
     - minor
     - Reset synchronizers are plain flip-flops, and only the first stage
       of each synchronizer stays off the chains.
     - scan insertion report of each level
   * - DR-10
     - The busiest spine cut carried about 960 signals with separate error
       buses. A 45 um spine then filled 78% of the M4 and M6 tracks after
       the kit's routing adjustment.
     - serious
     - The error buses were merged into the release buses, which leaves
       about 810 signals, and the spine is planned at 50 um. The
       specification keeps the count bus by bus.
     - first top placement
   * - DR-11
     - With ``dma_ready`` captured in a flip-flop, the arbiter granted on
       the previous cycle's ready and overwrote a descriptor when the sink
       dropped ready. The error output had the same fault.
     - serious
     - Both outputs end in a two-entry buffer. The raw ready only pops it,
       and the arbiter grants on its registered room.
     - testbench run random, testbench run workload
   * - DR-12
     - Every register-file input needs 63 ps of hold at the fast corner,
       and hundreds of such paths per slice would fill the macro channels
       with hold buffers.
     - minor
     - The macros' clock pins are planned about 50 ps early, and the
       channels keep room for the hold buffers that remain.
     - clock tree run of the slice
   * - DR-13
     - The latency table showed ``dma_valid`` in the cycle of the grant,
       but it rises one cycle later.
     - minor
     - The table was corrected to 8 cycles against the limit of 10.
     - testbench run head_latency
   * - R2-1
     - An append met the pick of its flow's faulted tail. The new entry
       became a head without the flow's error and left as a DMA read
       request after its QP's error completion.
     - serious
     - On a match with a faulted or to-error pick the new entry takes
       to-error, and the flow's error bit is written no later than its
       empty mark.
     - protocol pipeline model, testbench run races
   * - R2-2
     - With ``err_ready`` held low, an error completion at the head of a
       slice's shared release queue stopped the DMA read requests of every
       healthy QP of that slice.
     - serious
     - An error completion is picked only with an error credit, which
       reserves its slot in the top's error path.
     - protocol message model, testbench runs faults and backpressure
   * - R3-1
     - The second flow-state macro was planned as a head table, but the
       per-entry head bits already mark each head and the expected sequence
       number had no reader. The macro did no work, while 2,048 flip-flops
       held each entry's flow number for the walk.
     - minor
     - The macro holds each entry's flow number, written at allocation and
       read with the descriptor at the pick. An entry is written again no
       earlier than three cycles after its pick, so the walk always reads
       the flow of the entry it picked.
     - testbench runs races and random
   * - R4-1
     - The top's scan chains were stitched by location alone, so most links
       ran from one clock gate's branch of the tree to another. Each such
       link carried the skew between the branches and the derates of both
       into the shift hold check, and 2,233 of the top's 3,087 hold buffers
       sat on these links.
     - minor
     - The top's chains keep the flip-flops of each clock gate in one run,
       which left 185 hold buffers on scan links and 1,157 in all.
     - run R10, hold buffers by class in the final stage's path report
   * - R4-2
     - The locked limits give the translation and DMA ports 40% in the mode
       ``func``, and the first matching port entry binds. The ECO's 52% and
       50% entries in its own configuration were therefore never applied,
       and the ECO's sign-off passed against the base constraints.
     - serious
     - The ECO configuration times the functional constraints again in a
       mode ``eco``, in which its own entries bind. Against the base
       constraints that mode fails on every translation and DMA port.
     - run R12, sign-off against the base constraints
   * - R4-3
     - The top's register-file clock branch was sized at the slow corner
       only. Its lead shrinks by about 12 ps at the fast corner, and came
       out at 31.3 ps there against the plan's 50 +- 10 ps.
     - minor
     - The last chain stages and the pin buffers are sized after routing
       against the band at both corners (41.8 ps at the fast corner).
     - target check of run R11
   * - R4-4
     - Each ready input drives the enable of its output buffer's clock
       gate, which is clocked about 200 ps before the registers' mean
       arrival. With the ECO's 52% budget and the pins on the east edge,
       ``xlt_req_ready`` into the request buffer's gate is the top's worst
       path.
     - minor
     - None needed at 850 MHz. The ECO revision meets it without a changed
       cell, and its margin is recorded.
     - run R12, translation input slack
   * - R5-1
     - The spine's height was derived from cuts at the middle of the slice
       channels. A scan of release 1.0 at 1 um steps finds the busiest cut
       over the east end of slice 2 (x 334.5 um), with 726 crossings on M4
       and M6 against 576 at the channel. At a spine of 36.18 um that is
       55.1% of the M4 and M6 tracks, above the 46% share, and on those two
       layers alone the share would need 44.82 um and a die of 52,258 um2.
     - serious
     - Cuts are scanned over the whole width. Because the router takes
       about a quarter of the crossings on M2, the share is applied to M2,
       M4 and M6 together (45.9% at 36.18 um), and the height was judged
       at global route and after detailed routing before it was kept. The
       built layout's busiest cut takes 46.4%, with no overflow and a clean
       detailed route.
     - run R14, spine cuts and global route of the built outline
   * - R5-2
     - The derivation counted five rows under the sequence macros, and a
       strip of 24.7 x 1.58 um for the cells that move from under them. The
       keep-outs of the macros and of slice 0 leave no complete row there,
       so over the rows that exist the west end's cells fill 65.4%, not
       57.7%.
     - minor
     - The derivation counts only the rows west of the first macro and in
       the macros' pin channel (55.8%). The built west end holds 54.5%.
     - run R14, spine density by 20 um of x
   * - R5-3
     - The track count over the macros left out the M6 straps. With them
       the 364 crossings of release 1.0 take about 61% of the free tracks
       there and 81% of the global router's adjusted capacity. A trial
       global route put its tightest area, at 120%, over the second macro.
     - minor
     - The straps are subtracted, and the global route over the macros was
       read before routing (tightest area 119% at placement, 106% before
       detailed routing, no edge short of tracks).
     - run R14, global route at placement and before detailed routing
   * - R5-4
     - The pin spans in the derivation were computed before the pins are
       snapped to their tracks (west interface pins 67.908 to 101.172 um
       against 67.932 to 101.196 um built, DMA and error pins 17.956 to
       55.404 um against 17.964 to 55.404 um).
     - minor
     - The specification quotes the built positions.
     - run R14, pin order lists of both revisions
   * - R5-5
     - The table of cell density along the spine left out 13.8 to 200 um
       (about 563 um2), so its rows summed to 4,003.9 of 4,566.6 um2, and
       the strip height in its text differed from the table. The result
       section was referred to but missing.
     - minor
     - The table covers the whole width and the result section gives the
       built layout's figures.
     - specification, spine height
   * - R6-1
     - The plan added a flat-timing step to the find-first alone. At
       1,000 ps on release 1.1's layouts flat timing takes 19.9 ps more
       off the to-error bit (-96.6 against -76.7 ps), 20.9 ps off the head
       bit, 12.2 ps off the allocation find-first and 6 to 11 ps off the
       read addresses, so the threshold trial's +20.1 ps would leave the
       to-error and head paths near zero flat.
     - serious
     - Each class's gain includes its measured flat step (up to 21 ps),
       and the grade is judged flat in both modes at SS and FF. The built
       grade leaves +49.4 ps flat, at slice 2's allocation find-first.
     - runs R19 and R20, flat timing
   * - R6-2
     - The path table left out the age clamp into ``u_release.rel_age``
       from the picked entry register (-72.5 ps at 1,000 ps, 17
       endpoints) and the head bit from the same register (-62.1 ps, 45
       endpoints), and named the append's flow register as the start of
       the to-error path, whose worst starts at the picked entry register.
     - moderate
     - Both classes are in the table with their gains (92.5 and 103.0 ps),
       and the start is corrected. The built slice's worst path is the
       find-first at +62.8 ps.
     - runs R19 and R20, slice sign-off
   * - R6-3
     - The plan let the paths between the top and the slice pins lose
       88 ps at each level. The top times them through the slice's timing
       view, whose arcs run to the slice's registers, so at the top they
       lose the whole 176 ps (``u_slice3/clear_flow[5]`` from +330.1 to
       +154.1 ps), and the release 1.1 figures become +113.5 and +88.5 ps.
     - moderate
     - The section gives 176 ps at the top and 88 ps only in the slice's
       own check. The built top has +186.4 ps into the slices and
       +173.1 ps out of them in its final stage report (estimates).
     - runs R19 and R20, top sign-off and flat timing
   * - R6-4
     - The constraints derate the register files' cell delays by 10% but
       not their 50 ps setup and hold checks, while the plan counted 55 ps.
       At 55 ps the read-address gains grow to 105.9 and 112.3 ps, and
       release 1.1's hold at the register-file inputs falls from +29.9 and
       +30.4 ps to +24.9 and +25.4 ps.
     - moderate
     - The constraints stay as in the base, which sign-off accepts, and the
       section states what is derated. The grade keeps more than 5 ps at
       every register-file input: hold +35.0 ps at FF and setup +58.3 ps at
       SS in the slice, +31.1 and +116.3 ps in the top (estimates).
     - run R19, register-file inputs timed on the final databases
   * - R6-5
     - The plan asked for a shorter lead at SS while keeping 45.3 ps at FF.
       The lead at FF is about half the lead at SS (45.3 of 88.3 ps in
       release 1.1), so 20 ps less at SS leaves about 35 ps at FF.
     - moderate
     - The section holds the lead at FF to 50 ps within 10 ps and gives it
       at both corners. The built slice leads by 42.2 ps at FF and 92.5 ps
       at SS, the top by 43.0 and 62.7 ps.
     - runs R19 and R20, target check (39 of 39)
   * - R6-6
     - The section referred to a section 12.8 that did not exist, mixed
       the first trial layout with the threshold trial in its open points,
       and listed the 25% SLVT limit as one that differs from the base.
     - minor
     - Section 12.8 gives the built grade, the two trials are named apart,
       and the limit row is removed.
     - specification, section 12
   * - R6-7
     - The port path's arrival of 553.3 ps was called the mean register
       arrival. The mean arrival at SS is 514.3 ps, and 553.3 ps is the
       derated arrival of the register that the constraints take as
       reference.
     - minor
     - The text names the reference register and gives the mean.
     - specification, section 12.2
   * - R6-8
     - The Rodingite-ROB architecture plan, section 12, gives the top's
       SLVT share in release 1.1 as 3.8%, which is release 1.0's (release
       1.1 has 702 of 25,781 cells, 2.7%), and about 700 ps of logic
       between register files at 1 GHz, where 1,000 - 35 - 240 - 55 ps
       leaves 670 ps (638 ps before the 5% derate).
     - minor
     - The specification quotes 2.7% and the derivation above. The
       architecture plan is left as it stands.
     - specification, sections 10 and 12
   * - R7-1
     - At 1 GHz the islands' RVT gates at their smallest size are too slow
       for a change near many slice registers. The slice probe's two
       spare gates in front of ``rel_faulted`` took 80 ps of that path's
       setup slack at SS. In the grade's slice 429 of 2,773 register D
       pins have less than 80 ps, so such a change there would fail
       timing, and the Vt of a spare cannot change by metal.
     - serious
     - Not fixed in release 1.3. Islands need SLVT copies of the inverting
       gates, which changes every layout. The stage has been run on the
       base probes only, and the grade's open items list it.
     - probe run R23 (slice, 49.8 ps after the change). Release 1.5's A1
       change in the grade's slice (six RVT gates) met 1.0 ns, its tapped
       drivers keeping +120.7 ps or more and the slice +41.4 ps in
       sign-off (run R30), so the row stays open only for a change near
       registers with less slack.
   * - R7-2
     - A new register fed from a port misses hold at FF (placement
       estimate, ``rsp_valid`` through a spare inverter into a spare
       flip-flop, -5.9 ps). The base hold repair padded the existing
       register, and the stage never uses the islands' buffers as delays,
       since the mapping onto spare gates never chooses a buffer.
     - major
     - Fixed in the stage's second version: hold at FF is timed on each
       changed endpoint after routing, and one short by less than 10 ps
       takes up to four free island buffers in front of it while setup at
       SS keeps 60 ps. Tried only on a scratch copy with a 100 ps margin
       (three buffers went in); A1 needed none.
     - run R26
   * - R7-3
     - Matching by random values misses a change that appears only under
       many conditions at once (a 16-input AND term: found in about 6% of
       4,096 vectors). The stage then builds an incomplete change. The
       script's header also still said that nets are matched by structure.
     - major
     - The header now says what is done. An incomplete change fails the
       equivalence check of the changed level against the changed RTL's
       netlist, which every change must pass. A proof of each cut and
       each equal register before the layout step is not built.
     - equivalence in probe run R23
   * - R7-4
     - Among the level's nets of equal value the script takes the first by
       name, not the nearest. The top probe took a reset copy 59.6 um from
       its gate where copies stood 19.2 um away, which stretched that net
       and moved the change's centre west of the cut.
     - minor
     - Fixed in the stage's second version: the plan carries every copy
       of a value, and the layout stage takes one whose driver keeps
       200 ps of setup at SS, then one without wires on the held layers,
       then the nearest.
     - run R26
   * - R7-5
     - Keeping islands 6 um clear of the busiest cuts forces a change at a
       cut to cross it. The top probe's register and its driver sit beside
       356.5 um, the nearest islands are 17 to 22 um away on either side,
       and four new wires cross the cut. The base also keeps clear of the
       grade's cut, which moved one island and sets the top's largest
       distance (21.9 um).
     - minor
     - Not changed in release 1.3, since it moves every top layout. An
       island's own wiring is local, so the windows can be dropped in a
       later release.
     - probe run R23, cut crossings of the top probe
   * - R7-6
     - Each island holds one AOI21 and one OAI21, and the mapping prefers
       them (3 of 5 and 2 of 4 gates in the probes). A third AOI21 for one
       register lies a median 17.0 um away in the slice and 30.4 um in the
       top, and a cone needing 21 AOI21 stops the slice's stage while 140
       NAND2, NOR2 and INV stay free.
     - minor
     - Not fixed. A second mapping with the short kinds barred before the
       stage stops, or two of each per island in a later release. A1 took
       4 AOI21 and 6 OAI21 from six islands without running short.
     - none yet
   * - R7-7
     - A used spare keeps its ``spare_`` name and the script ignores
       ``spare_`` registers, so a second change on a changed level finds
       the first change again and builds it twice.
     - minor
     - Fixed in the stage's second version: it writes the map of the
       spares it used (``spares_used.txt``, also in the hand-off), the cone
       script reads it in a later change, and the spare report counts used
       and free spares by kind.
     - run R26, A1 hand-off
   * - R7-8
     - The stage's rules take the base constraints and key the top's
       options on the name ``rob_top``, so a change of the grade would be
       timed at 1,176 ps and one of the ECO revision would get the slice's
       layers. Only the base levels have probe configurations.
     - minor
     - Fixed in release 1.5: one set of rules takes each variant's routed
       level, spare map, constraints, synthesized netlist, timing report
       and limits, and stops unless the constraints time ``clk`` at the
       limits' period (specification, section 15.3). The probes keep
       configurations of the base levels only.
     - ``rob_top_eco_a1``, ``rob_slice_g1000_a1`` and ``rob_top_g1000_a1``
       (run R30); the stage's input check seen to fail on a grade SDC
       against the base's limits
   * - R7-9
     - Section 13.2 gave the spares as 1.5% to 1.6% of each level's
       standard cells. The top's share is 1.31% (420 of 32,061) in the
       base and 1.45% in the grade.
     - minor
     - The section quotes the spare report's figures per level.
     - spare report, run R22
   * - R7-10
     - The stage's report lists the nets whose pins it changed (13 in the
       slice probe, 11 in the top's), but the router also rewrote
       neighbouring nets (17 and 12 changed in all in run R23).
     - minor
     - The run record gives both counts from a comparison of the DEFs,
       and section 13.5 says that neighbours may be rerouted.
     - probe run R23
   * - R7-11
     - The frozen check's layers include every layer of the grid's
       straps, so it does not hold the straps, and the list named V0, the
       cells' contact layer.
     - minor
     - V0 is dropped from the probes' lists. The straps of both probes
       were compared with the released DEFs (``SPECIALNETS`` equal), by
       hand in run R23. A script for it is not written.
     - probe run R23
   * - R7-12
     - A change whose gates see only ports and wide nets left the stage
       without a centre, and it stopped on a Tcl error instead of a
       message.
     - minor
     - The stage stops with a plain message when the change names no
       register or narrow net to place it by.
     - none yet
   * - R8-1
     - A1 was written with new bits on the ungated clock in the error queue
       and the error output buffer. A0's routed top already holds bit 28 of
       every queue entry and of both buffer entries as registers behind
       their clock gates, with D tied to 0. A1's synthesis then dropped
       nine of them, and the metal-only stage stops on a register of the
       level that the changed netlist lacks.
     - serious
     - A1 keeps A0's error queue and output buffer and changes only the
       arbiter's error record bit 28. The change moves the D pins of the
       eight queue registers from their ties to the DMA record's bit 0
       net, and takes no spare flip-flop (specification, section 14.2).
     - A1 stage report, equivalence of ``rob_top_a1``
   * - R8-2
     - The ``ID`` reply registers differ between A0 and A1 only when 17
       input bits line up, so the stage's 4,096 random vectors miss the
       change (about 0.03 expected hits), and A1 would be built still
       reading 0x524F_4201.
     - serious
     - An endpoint whose cone differs from the level's own synthesis but
       whose random values agree is compared on every value of its
       inputs, where they are 22 or fewer, which finds the ``ID`` bits.
       A proof of each register by the equivalence check was tried, and
       its list of failing points missed the ring registers. Wider
       endpoints (1,039 in the top) rest on random values and on the
       equivalence proof of the result, so the row is met in part.
     - A1 stage report listing ``u_ring_node.out_data_q[0]`` and ``[1]``
       (run R26), A1 bench ``ID`` check, equivalence of ``rob_top_a1``
   * - R8-3
     - A request of a faulted QP waits in the input skid buffer for a
       translation credit while its predecessor leaves with ``last`` = 1.
       A clear written after that completion is applied, and the waiting
       request later leaves as a DMA read request behind the QP's error
       completions. The same holds for a request that the NIC hands to the
       port late.
     - serious
     - ``last`` confirms the count of completions that software keeps, as
       in A0, and does not replace it (specification, section 14.1;
       integration notes, section 10).
     - A1 bench run ``last_clear``
   * - R8-4
     - The slice's change taps both descriptor banks' read data bit 0,
       whose nets run on M5 and M6, and the stage reroutes every touched
       net whole on any layer, so the frozen check that holds the top two
       layers fails as the probes did in run R23.
     - serious
     - The stage routes the change in a scratch session in which every
       unchanged net is special, new wires below the top two layers, and
       a touched net keeps its wires and gains a branch (specification,
       section 13.5).
     - frozen check of ``rob_slice_a1`` and ``rob_top_a1`` holding the top
       two layers and their vias (runs R26 and R28)
   * - R8-5
     - Section 14.3 relied on the stage mending short hold paths, which it
       did not do (row R7-2 was open).
     - minor
     - The stage times hold at FF at every changed endpoint and inserts an
       island buffer as delay where one is short.
     - A1 stage report, hold at FF of both A1 levels (run R26: no
       endpoint needed a delay)
   * - R8-6
     - The interface datasheet gave ``last``'s window from the pick, which
       no port shows, and the specification cited section 6.2 for cycle
       counts that it did not give.
     - minor
     - The datasheet gives the window from the head's response transfer,
       and section 6.2 gives the cycles from acceptance to the slice pins.
     - A1 bench's window cases
   * - R8-7
     - The plan lacked the A1 build target and its place in ``make
       signoff``, the map of used spares, the A1 hand-off, a run of the A1
       bench on A0's RTL, and section 14.5 that section 14.3 cited.
     - minor
     - All added. The integration notes give the A1 hand-off and state
       that A0's scan patterns do not apply to A1 unchanged.
     - ``make signoff`` and ``make handoff`` of release 1.4
   * - R8-8
     - Section 6.2 gave the translation request queue 14 slots, but the
       package gives ``XLT_QUEUE_DEPTH`` = 13.
     - minor
     - The section gives 13.
     - testbench run backpressure
   * - R9-1
     - Sections 15.4.1 and 15.4.3 take the base's cost to the DMA record's
       path as 15.0 ps, but that is the fall of the top's worst slack, not
       the path's own loss. Timed at SS on the A0 and A1 databases,
       ``u_dma_buffer.head_data_q[0]`` falls from +179.9 to +120.2 ps in the
       base top, from +180.4 to +120.5 ps in the ECO top and from +117.1 to
       +83.8 ps in the grade top. The RVT INVx3 that drives the net in the
       base and ECO tops goes from 1.5 to 24.0 fF for the 62 um branch to
       the queue registers, and its slew from 14 to 128 ps. The grade's
       bound of at least 42.6 ps rests on the 15.0 ps, and with the base's
       real loss it would be negative.
     - minor
     - Section 15.4 gives the tapped driver's own slack before and after
       the change at each level and drops the bound. The net has one copy,
       with 180 ps at 1,176 ps, so the copy rule's 200 ps floor does not
       protect it. The path keeps at least 83.8 ps at every level, so no
       level is short.
     - stage reports of the three new levels, drivers' slack (run R30);
       specification, sections 15.4 and 15.6
   * - R9-2
     - Section 15.4.2 puts the cost of a spare gate's load at 2 to 7 ps on
       a BUFx3 or larger and at most 21 ps on an x1 inverter. In the grade
       slice the stage tapped the empty case at ``rebuffer773``, a BUFx3
       that gained 2.9 fF, and the walk's paths through it into
       ``u_flow_state.busy[204]``, ``[135]`` and ``[195]`` lost 11.2 ps
       (+131.9 to +120.7 ps). Of that, 4.1 ps is in the next AO32, from the
       buffer's slew rising from 54 to 69 ps, which the derivation leaves
       out. The bank select copy ``rebuffer2131``, an INVx1, took a 23 um
       net (0.5 to 8.1 fF) to island i03, and its paths into
       ``u_entry_state.head[20]`` lost 60.7 ps (+421.9 to +361.2 ps).
     - minor
     - The derivation counts the branch to the island and the slew at the
       driver's other loads, and section 15.4.2 quotes the timed losses.
       Both drivers kept over 100 ps and the slice's worst path stays at
       +29.6 ps, because the copy rule took copies with slack to spare.
     - stage report of ``rob_slice_g1000_a1``, drivers' slack (run R30);
       specification, section 15.4.2
   * - R9-3
     - The stage's report gives only the level's worst setup and hold
       before and after (29.7 and 29.6 ps in the grade slice, 57.6 ps both
       times in the grade top, 35.3 ps both times in the ECO top), and
       section 15.6 takes its setup and hold from there. The losses of rows
       R9-1 and R9-2 appear nowhere, so the rule of section 15.4.2, to read
       a miss's cause from the paths, has no figures until a level fails.
     - minor
     - The stage's report lists each driver of a net that the change
       loads, with its setup slack at SS before (``copy_slack.txt``) and
       after the change, and section 15.6 gives the largest loss per level.
     - stage reports of every A1 level (run R30)
   * - R9-4
     - Sections 15.4.2 and 15.4.3 derive the grade's figures at 1,000 ps on
       the base's cells: copies of the empty case at -55.9 to -8.6 ps, the
       new path into ``rel_addr[0]`` at -7.0 ps and the queue registers at
       -49.0 to -41.3 ps. The built grade gives +109.9 to +131.8 ps, +156.4
       ps and +96.0 to +101.6 ps. Taking 176 ps off the base's slacks
       assumes the grade's paths are the base's, which its own synthesis
       and placement are not.
     - minor
     - Section 15.6 gives the built figures, and section 15.4 says that
       they replace the derived ones.
     - stage reports of ``rob_slice_g1000_a1`` and ``rob_top_g1000_a1``
       (run R30)
   * - R9-5
     - Section 15.4.3 expects the grade top to need the base's slew
       buffers, given as 6 island BUFx4 (section 14.5). The grade top took
       12 (5 BUFx2 and 7 BUFx4) for 12 nets of the ``ID`` logic, the worst
       at 684.3 ps before buffering (``_15416_``), and the base and ECO
       tops as now built took 2 BUFx2 and 4 BUFx4. The grade's own
       synthesis of the ring node gives the change other nets and wires.
     - minor
     - Sections 14.5 and 15.4.3 give the counts of the stage's reports. The
       grade top keeps 48 free island buffers.
     - stage report of ``rob_top_g1000_a1`` (run R30)
   * - R9-6
     - ``scripts/metal_inputs.py`` counts every component whose name starts
       with ``spare_``, the islands' tie cells included, so
       ``stage_inputs.txt`` gives 320 spares in the grade slice and 480 in
       each top, against 280 and 420 in the spare report. Its check that
       the routed level holds spares (section 15.3) would pass a level
       that holds only tie cells.
     - minor
     - The script counts only the islands' spare kinds, without the tie
       cells and the spare flip-flops' scan multiplexers, as section 13.1
       counts them.
     - ``stage_inputs.txt`` of every A1 level: 280 and 420 spares (run
       R30)
   * - R10-1
     - Section 16.3 had each register file's port gate drive the clock
       pin itself, with the RTL's ICGx1. The pin is 25 fF, into which
       ICGx1 takes 192 to 198 ps at SS with about 385 ps of slew, over
       the kit's 320 ps and the 60 ps clock slew limit; its enable setup
       is 64 to 73 ps, not 40. On release 1.5's slice with such gates
       (placement estimate) the 14 pins fell 57 ps behind the flip-flops
       at SS and 16 ps at FF, 156 register-file inputs failed hold at FF
       before repair, and the budget of section 16.3 came to about 785 ps
       against the 837 to 845 ps that the bank-1 enables need.
     - major
     - The tree stage sizes the register files' gates, smallest first,
       to the first that keeps the clock slew limit at the pins (ICGx5 in
       the slice, ICGx8DC in the top), and then sizes each pin buffer for
       the lead measured at the pins through the gates. Section 16.3
       gives the built structure and budget.
     - the gate enable report of every stage (``*_gates.rpt``); lead and
       clock slew in the stage reports; sign-off of ``rob_slice_b0`` and
       ``rob_top_b0``
   * - R10-2
     - Section 16.3 named the banks' read enable as the latest, but the
       low banks' write enable is later (125.5 against 133.9 ps of slack
       in release 1.5). Its fallback, the pick's entry bit "from state a
       cycle earlier", cannot be built: bit 7 of this cycle's pick
       depends on this cycle's eligible vector.
     - minor
     - Section 16.3 lists the write enable as the latest, and sections
       16.3 and 16.5 give a wider gate enable as the fallback (the
       response's valid and entry bit 7 for a write, the OR of the bank's
       ready bits for a read), with the register file's own enable kept
       exact. The built gates met without it.
     - the gate enable reports; testbench run ``fill``
   * - R10-3
     - Section 16.6 gave no rule for the top's gate enables and deferred
       the list to section 16.8, which does not hold it. A counter copy
       of the ring node gated by its load term and the reset alone would
       miss its clear by the core-ready level: during a long core reset
       a ring read of ``RSP_DROPPED`` would return the old count, not 0.
       The bench reads the counters only after the core is ready again.
     - minor
     - Section 16.6 states the rule of section 16.4 for the top (a gate
       opens on every term that can change one of its bits, the reset
       included) and lists the gates and enables; the ring node's copy
       gate opens while the core-ready level is low.
     - proofs of the top's changed units against A1's
       (``scripts/prove_b0_top.sh``)
   * - R10-4
     - Section 16.8 read power on the workload only. Descriptor bank 1's
       idle clock is 36.6 mW of the block's 118.2 mW port-gate saving,
       and exists only because the workload never reaches entries 128 to
       255.
     - minor
     - The power check is also read on the bench's ``fill`` and
       ``faults`` runs at both revisions, as a figure of its own.
     - the run record of revision B0
   * - DE-1
     - The released find-first halves its width at each level of its tree
       and reaches its root only from a power of two. At 192 inputs its
       last levels never join entries 128 to 191, ``found`` stays low, the
       free list offers entry 0 again after the first allocation and the
       pick never releases.
     - serious
     - E192's find-first pads its request and payload with zeros to 256
       inputs, keeping B0's tree and depth; the released file is unchanged
       (specification, section 17.5).
     - testbench E192 runs of every test, ``fill`` taking all 192 entries
       of each slice; proofs of the find-first, the free list and the pick
       against B0's at entries 0 to 191 (``make prove-e192``); the slice's
       path report, chain walk loop +128.8 ps at SS against B0's +131.4
       ps (run R34)
   * - DE-2
     - A response tagged entry 200 indexes the 192-bit vectors out of
       range and writes bank 1's 64-row register file at row 8, entry
       136's. A waiting entry 136 then leaves with the stray address, and
       the drop is not counted (an unknown in four-state simulation).
     - serious
     - The response's entry field is decoded before it indexes a vector or
       a register file: entries 192 to 255 read as not allocated, change
       no state, write no register file and are counted as dropped
       (specification, section 17.4).
     - testbench run ``tag_range`` (E192); the four-state run after reset
       of ``rob_top_e192``
   * - DE-3
     - The chip floorplan that moves the translation unit is still open,
       and the plan gave E192 no ECO revision, so no E192 level had
       translation pins on the east edge at 52% with DMA at 50%.
     - serious
     - ``rob_top_e192_eco`` by the same ECO script on the routed
       ``rob_top_e192``, in mode ``eco``; the 99.36 um east edge holds the
       228 translation and 196 DMA and error pins (section 17.7).
     - sign-off of ``rob_top_e192_eco`` with the ECO checks and its
       equivalence (run R34)
   * - DE-4
     - The plan's estimate of 17,000 cells a slice came from the
       requirements' 20,000, which the measured slice had replaced, and
       gave a slice larger than B0's.
     - minor
     - Estimate from B0's measured slice, about 13,000 cells; slice cell
       ceiling 26,000.
     - first synthesis of E192: 12,708 cells (section 17.6)
   * - DE-5
     - A die of 44,000 um2 would need a spine of 35.64 um, below the 36.18
       um that the base found to be its lowest that meets every item.
     - minor
     - Spine kept at 36.18 um, a lower one only if E192's first top
       placement and global route show it.
     - first top placement and global route of E192: global-route
       overflow and the busiest spine cut above B0's, so the spine stays
       at 36.18 um (run R34)
   * - DE-6
     - The plan's remedy for B0's top hold buffers, balancing each slice by
       its insertion delay, was already in the released tree, which still
       needed 1,494 buffers.
     - minor
     - ``rob_top_b0``'s hold buffers were traced to their endpoints: the
       added ones sit on the work-request inputs into the write skid
       buffer, not at the slices. E192's top lets hold repair use the
       kit's hold cells (specification, section 17.8).
     - E192's top: 1,395 hold buffers against 2,073 with B0's flow, B0's
       1,494 and A1's 986 (run R34)
   * - R11-1
     - The directed test of DE-2 was not among the E192 runs that the
       sign-off's bench, coverage and mutant checks read, so no sign-off
       run sent a response tagged 192 to 255. On a copy without the tag
       decode the run passes in the two-state simulator, where the
       out-of-range index reads 0, and fails only in the four-state one.
     - minor
     - ``+test=tag_range +revision=e192`` is one of the E192 runs of both
       levels' design configurations, so the sign-off's bench runs it in
       both simulators.
     - sign-off bench of ``rob_slice_e192`` and ``rob_top_e192``
   * - R11-2
     - Section 17.10 held B0's inputs for entries 192 to 255 "idle" in
       the proofs. Held free, with entries 0 to 191 allocated, B0's free
       list offers entry 192 where E192's offers none, so the free list's
       proof as worded fails.
     - minor
     - Section 17.10 states each unit's held values: the free list's
       entries 192 to 255 held allocated, the find-first's and the pick's
       bits 192 to 255 zero, the entry state's entry inputs below 192.
     - ``make prove-e192``
   * - R11-3
     - Section 17.6 gave the east row margin as 9.516 um from the rounded
       82.50 um row; the row is 82.496 um, so the margin is 9.520 um.
     - minor
     - Section 17.6 corrected.
     - the floorplan check of ``rob_slice_e192`` (macro positions)
   * - R11-4
     - Section 17.7 named section 17.8 for the endpoints and cause of B0's
       added hold buffers, which was still empty, and the first E192 top
       had been built and routed without that reading.
     - minor
     - Section 17.8 gives the reading and the measure; the first top is
       trial T1 of run R34.
     - run R34
   * - R12-1
     - E192's RTL read ``linked`` and ``faulted`` at the registered 8-bit
       pick index, which is unknown in the RTL for 192 to 255; the placed
       slice's equivalence ended undecided with the RTL's unknowns free,
       and E192 alone ran with them as don't-care, which covers every
       unknown of the slice.
     - minor
     - Both reads go through copies padded with zeros to 256 values
       (specification, section 17.4); the don't-care setting is taken out.
     - equivalence of the placed ``rob_slice_e192`` with the RTL's
       unknowns free, not equal on a broken copy; ``make prove-e192``
       (run R35)
   * - R12-2
     - R34's top held 212 hold buffers on slice 2's release outputs and
       none at slices 0 and 3: its spine registers stand on the pins with
       no wire, and the tree reached slice 2's clock pin 8 to 10 ps early
       at FF.
     - minor
     - A slice whose outputs miss 20 ps of hold at FF after the tree gets
       up to three buffers before its clock pin (specification, section
       17.8).
     - trials H1 to H3 of run R35; E192's recorded top (run R36)
   * - R12-3
     - The ECO top's worst VDD drop, 1.31%, lay in the two rows under the
       north pin row, whose rails get no via over 59.4 um in every top;
       the ECO resizes the translation drivers there.
     - minor
     - E192's top keeps cells out of those two rows (specification,
       section 17.7).
     - trial G1 of run R35; E192's recorded ECO top (run R36)
   * - R12-4
     - R34's power runs of E192's top on ``fill`` and ``faults`` left the
       slices out: they ran where no whole slice run had passed on the
       slice's GDS, so each slice counted by its Liberty.
     - minor
     - ``make power-runs`` fails a top's run that does not count each
       slice with its own run.
     - the power runs of run R36; the check failed on B0's top in the
       working tree (run R35)
   * - R13-1
     - With ``dma_ready`` low, a QP with a translated request and then two
       faults (or two QPs, each with a translated request and then a fault)
       puts two error completions into its slice's error store, each held
       behind a DMA read request of its own QP. They keep both error
       credits, so a fault of a third QP of the slice is not picked, and its
       error completion waits for ``dma_ready``.
     - serious
     - Fixed. No store size closes it, since one QP can fill any number
       of entries, so the slice keeps such a completion as a parked entry
       until the earlier DMA read requests of its QP have left on
       ``dma_*``, through records of its DMA read requests in flight and
       the top's ``rel_sent`` pulse (specification, section 5.7). It adds
       about 200 flip-flops a slice, beyond the 56% starting utilization
       of the fixed slice outlines (section 8.1).
     - bench run ``dma_stall`` (two, three, six and eight held
       completions, from one QP and from several); the message model's
       liveness property with ``dma_ready`` low (``make model``)
   * - R13-2
     - With ``err_ready`` low, after a ``FLOW_CLEAR`` written while an
       error completion of the QP still waits, the QP's next DMA read
       request waits for that completion and holds back the DMA read
       requests of other QPs behind it in its slice's queue.
     - minor
     - Stated (specification, section 5.7): the wait arises only against
       the clear sequence of the integration notes, section 10.
     - bench run ``dma_stall`` (the held DMA read request); the requests
       behind it are not checked
   * - R13-3
     - With ``clk`` equal to ``ring_clk``, the ring node loaded its command
       in every cycle with its request low, while the core's synchronized
       request was still high after the fall. The core did not capture,
       since its acknowledge was high, but the watch of the clear command
       failed ``clear_ignored`` and ``ring_release`` at a core period of
       5.0 ns.
     - minor
     - The command is loaded only in the cycle in which the request rises
       (specification, section 6.5).
     - ``make sim``'s runs at core periods of 5.0 and 1.0 ns with the watch
   * - R13-4
     - The bench's ``ring_release`` run demanded answers only from edge 5
       after a ring reset's rise, while the datasheet's table promises
       them from edge 3 and at edge 1 after the fall.
     - minor
     - The run checks the table as written.
     - bench run ``ring_release``
   * - R14-1
     - Synthesis of the mended slice gives 18,497 cells and 3,491
       flip-flops (A0), 63.3% of the fixed outline with every flip-flop at
       its scan area and the register files, against 56.6% before (B0
       56.9% to 63.6%, E192 57.0% to 63.5%). The records and parked heads
       alone give 60.2%, the age marks alone 59.8%, so each mend alone
       misses the starting utilization of 56% within one point, and the
       outlines are the slices' die goals.
     - serious
     - Open. No smaller form of either mend was found: the marks are the
       fewest per-entry states that count two toggles, and the records
       are one per DMA read request in flight. The outlines stay, and the
       utilization target is in ``signoff/pending`` (specification,
       section 8.1). R14-3 and R14-4 would take about 0.4 point. The
       marks count three states (no toggle, one, two or more), so while
       the stamps sit in the descriptor register files, which only the
       pick reads, no form of the age mend keeps fewer than two bits an
       entry, and the starting utilization before the mends (A0 56.6%,
       B0 56.9%, E192 57.0%) leaves at most 0.4 point. At
       57% the slices would need outlines of about 8,100 um2 (A0, A1),
       8,130 um2 (B0) and 7,150 um2 (E192) against die-area goals of 7,291
       and 6,415 um2 (from run R43's starting utilization).
     - floorplan and target checks of every slice level (open)
   * - R14-2
     - With ``dma_ready`` low, slice 0 holds A (translated, in the DMA
       output buffer) and B (faulted) of one QP, and G, a younger faulted
       request of slice 1, is answered 2 to 7 cycles before A's transfer.
       The datasheet then had B reach the arbiter 6 cycles after its
       response, ahead of G, and counted a parked B as eligible in its
       slice, while the RTL picks B only after A's transfer and grants G
       first.
     - moderate
     - Datasheet section 4.2 and specification section 5.3: an error
       completion whose QP has an earlier DMA read request still to be
       transferred is not eligible in its slice, and reaches the arbiter 5
       cycles after that transfer when that is later.
     - bench run ``dma_stall`` for the cycle of ``err_valid`` after the
       transfer; the order against another slice's younger completion was
       run only as a probe outside the bench
   * - R14-3
     - The slice keeps ten records of DMA read requests in flight: six
       between pick and grant, two in the DMA output buffer and two in
       ``rel_sent``'s registers. A release credit returns to the pick
       three cycles after its grant, while a record retires two cycles
       after its transfer, which comes at least one cycle after the grant.
       A record in the pulse's registers therefore never meets the pick
       that spends its credit again, and at most eight exist; the
       backpressure, ``dma_stall``, random, age and fill runs reach
       eight.
     - minor
     - Open. Eight records would save 40 flip-flops (about 0.4 point of
       the slice's utilization); the layout of run R41 keeps ten, which
       are safe.
     - simulation assertion of overflow in every run; slice synthesis
   * - R14-4
     - With the records, an error completion enters its slice's store only
       after every earlier DMA read request of its QP has been sent, so the
       store's holds on DMA read requests and the arbiter's hold of error
       candidates on the DMA output buffer never act. A probe on both
       stayed silent over eight bench runs and fired 11,028 times in
       ``dma_stall`` on the RTL before the records. They cost 904 cells
       and 20 flip-flops of the top, and a mutant in them cannot be
       caught.
     - minor
     - Open. The holds stay in the layout of run R41 as a second guard of
       the per-QP order; removing them, while keeping the DMA slots'
       flags that hold a DMA head behind the store, is left to the next
       layout.
     - the message model's check that no stored error completion waits
       for a DMA read request; the scoreboard's per-QP order in every run
