.. ===========================================================================
.. r17_handoff_flat.rst : written hand-off constraints in flat timing
.. ===========================================================================

===============================================
R17 Written hand-off constraints in flat timing
===============================================

The hand-off carries constraints that the timer writes from each
revision's final layout, one file per mode and corner. At block level
each written file gives the same slack as its source at every port and
endpoint (the 24 comparisons of R16). R17 measures how far they are from
the sources in flat timing of both levels, on the layouts of release 1.1.

R17 ran in the build of R16 (a clean clone of ``8d3993a``, layouts byte
for byte those of R15), writing only to folders of its own. For each
revision and corner, the written ``func`` and ``shift`` files of that
corner went to the flat timing rule as its mode constraints, with the
parasitics of R16's own flat timing, on four threads. The SS files were
timed at SS and the FF files at FF, for the base and for the ECO
revision. The source figures are those of R16's flat timing, which ran
the same rule on the same netlists and parasitics with the constraint
sources.

1. Results
==========

Every session passed, with 515 drivers left unannotated, all of them
without loads, as in the source runs. The worst slacks are listed below.

========  =====  ======  =============  =============  ============  ============
Revision  Mode   Corner  Setup, source  Setup,         Hold, source  Hold,
                                        written                      written
========  =====  ======  =============  =============  ============  ============
base      func   SS      +69.6 ps       +69.6 ps       +27.6 ps      +28.8 ps
base      func   FF      +372.5 ps      +373.7 ps      +7.7 ps       +7.7 ps
base      shift  SS      +576.9 ps      +571.9 ps      +27.6 ps      +28.8 ps
base      shift  FF      +851.6 ps      +852.8 ps      +7.7 ps       +7.7 ps
ECO       func   SS      +11.0 ps       +21.0 ps       +28.8 ps      +29.9 ps
ECO       func   FF      +253.4 ps      +254.1 ps      +7.7 ps       +7.7 ps
ECO       shift  SS      +578.0 ps      +572.9 ps      +28.8 ps      +29.9 ps
ECO       shift  FF      +852.3 ps      +853.1 ps      +7.7 ps       +7.7 ps
========  =====  ======  =============  =============  ============  ============

The worst endpoint is the same under both files in every case but one.
Setup in ``func`` ends at the slices' picked-select register (base, SS)
and at the clock gate that ``wr_valid`` or ``xlt_req_ready`` enables
(FF), setup in ``shift`` at the first stage of the core reset
synchronizer, hold at SS at the work request skid's data register and
hold at FF at a scan link of the top (``u_event_counters``), which no port
delay reaches. The exception is the ECO revision in ``func`` at SS:

::

  source   xlt_req_data[17] (output)   1030.9  1019.9   11.0 (MET)
  written  u_xlt_request.u_buffer.u_head_gate.u_icg/ENA   1432.0  1411.1   21.0 (MET)
  written  xlt_req_data[17] (output)   1049.5  1019.9   29.6 (MET)

The largest difference in worst slack is 10.0 ps, in that case, and the
written file is the optimistic one. At ``xlt_req_data[17]`` itself the
written file allows 18.6 ps more. In ``shift`` at SS the written file is
5.0 ps (base) and 5.1 ps (ECO) pessimistic on the reset synchronizer's
bounded path. Hold differs by at most 1.2 ps.

2. Cause
========

The sources take each port budget from the register whose clock arrival
is nearest the mean arrival of the registers that the session sees, and
they find it by a query when they are read. At block level the slices are
timing views, so only the top's registers count, and the written file
names the register found there. In a flat session the slices' registers
count too, and the sources took another register, of a slice for three
of the four pairs of revision and corner:

========  ======  ======================================================  ==========================================
Revision  Corner  Written file                                            Sources in flat timing
========  ======  ======================================================  ==========================================
base      SS      ``g_release[2].u_release_buffer.spine_data_q[69]``      ``u_xlt_request.address_entry_q[727]``
base      FF      ``u_xlt_request.address_q[37]``                         ``u_slice1/u_release.rel_addr[53]``
ECO       SS      ``u_xlt_request.tag_entry_q[123]``                      ``u_slice1/u_pick.mask_high_above[3]``
ECO       FF      ``g_release[1].u_release_buffer.u_queue.entry_q[685]``  ``u_slice1/u_pick.picked_select[153]``
========  ======  ======================================================  ==========================================

The two registers differ in clock arrival and in the clock path that they
share with the port's own register, over which the timer removes the
pessimism of the derates. At the ECO's ``xlt_req_data[17]`` the early
arrival of the two references differs by 1.1 ps (468.8 and 469.9 ps), so
by the report's arithmetic the other 17.5 ps of the 18.6 ps is the
pessimism removed on the longer clock path that the request buffer's
output register shares with ``u_xlt_request.tag_entry_q[123]`` (33.1 ps
with the slice register). On the reset path of the base the late arrival
of the references differs by 5.1 ps at SS (544.0 and 549.1 ps).

3. Consequence
==============

The written files are right for block-level timing, which is what the
hand-off's timing models and the block's netlist with its parasitics are
timed with. For flat timing of the block the constraint sources must be
used, and the integration notes say so in their section on the hand-off
views. In flat timing with the sources, the ECO's worst path is
``xlt_req_data[17]`` at +11.0 ps at SS, where the block-level sign-off
has +21.2 ps at ``xlt_req_ready``.

Not checked: the TT corner, which flat timing does not run, and endpoints
beyond the five worst of each path group in the reports, so a larger
difference at some other endpoint is not ruled out.
