Lane at 1:1.4 with turned deskew macros (trial)
===============================================

The lane of RTL 66e64d5 on release 1.1's floorplan (``FLOORPLAN=1.1``,
commit a7acf3c and the three placements below), at eight threads in build
folders of its own. The floorplan has since left the flow; commit 3436bba
holds it, and ``git checkout 3436bba`` followed by ``make FLOORPLAN=1.1
lane-finish`` builds it again. The partition core is 715.68 x 1001.70 um (1:1.40,
52.0%, die 734.88 x 1016.82 um). Both deskew macros are turned by 90
degrees and stand side by side at the middle of the core, the high word's
(R270) with its pins facing west and the low word's (R90) facing east, over
a south band of 102 um and under a north band of 197 um. The lane's own
floorplan check passes on every placement below, the two supply straps with
via stacks on each of the 112 supply pin shapes of both macros included.
The same check on a floorplan with the macro pair moved 8 um east failed:
32 VDD pin shapes of each macro had one strap, while the power grid check
still found every shape connected.

Placement and global route
--------------------------

================================ ========== ========= ============ =====================
placement                        overflow   gcells    wire (m)     setup after repair,
                                            at 100%                core / lane
================================ ========== ========= ============ =====================
first                            1,136      23        1.835        +0.129 / +0.722 ns
density 0.50 instead of 0.60     870        17        1.796        -0.305 / +1.430 ns
tie cells at their pins (kept)   85         1         1.501        +0.139 / +1.036 ns
release 1.0's lane (release-1.0) 2          0         1.143        +0.363 / +0.592 ns
================================ ========== ========= ============ =====================

The first placement had 60% more global-route wire than release 1.0's lane.
Its placed wire (half perimeter) was 1,003 mm against 687 mm, and 200 mm of
it was on the nets of the deskew macros' 460 tie cells. Global placement had
left them up to 578 um from the macro pins that they tie (for example the
tie of ``u_deskew_hi.u_macro/B_BM[2]``). The placement stage now moves every
tie cell farther than 20 um from its only load beside it, as the top already
did, which took the placed wire to 780 mm and the overflow to 85. A lower
density target spread the cells instead and lost 0.43 ns of setup, so it was
not taken. Pictures: ``lane_trial_turned_units.png`` and
``lane_trial_turned_congestion.png`` (first), ``lane_trial_turned_density_congestion.png``,
``lane_trial_turned_ties_units.png`` and ``lane_trial_turned_ties_congestion.png``.

Routed
------

The third placement was routed and finished by the flow (route 21 minutes,
finish 11, ECO 12). The detailed router ended with no violation, but setup
was not met:

======================================= ==================== ===================
stage                                   setup core / lane    release-1.0's lane
======================================= ==================== ===================
routing stage, global route repaired    -0.169 / +1.297 ns   +0.106 / +0.631 ns
routed, extracted                       -0.821 / +1.713 ns   -0.083 / +0.585 ns
finish stage (repair on extraction)     -1.079 / +1.771 ns   +0.426 / +0.572 ns
after the ECO round                     -0.299 / +1.890 ns   +0.356 / +0.737 ns
======================================= ==================== ===================

Hold after the ECO round is +0.046 and +0.028 ns. The worst path runs from
``u_lane_reset_sync.stage[0]`` to ``u_read.rd_hits[1]`` (-0.30 ns): a
``sg13g2_buf_1`` drives 0.25 pF with 1.59 ns of slew and an ``sg13g2_inv_4``
drives 0.32 pF, through the comparators' hit logic in the east column.

The cause is in the routes. Nets of 0.05 to 0.2 pF by placement estimate
(unscaled) extracted at a median of 1.50 times their estimate (quartiles
1.20 and 2.74) against 1.28 (1.12 and 1.57) in release 1.0's lane, and the
worst at five to six times. They lie in the east column, where the core
logic's vertical wires meet only Metal2 and Metal4 over 219 um of width, as
the macros block both layers over 280 um. The router took them across the
macros on Metal5 and up through the nearly empty west column. ``net4805``,
from (683, 417) to (684, 727) um, was routed west on Metal5 to x = 54 um, up
Metal4 and back east, 0.316 pF against 0.054 pF estimated. The lane's
estimate scale (1.40) was measured on release 1.0's layout and does not
cover such detours.

A second ECO round on the finished database, started by hand, ended in a
crash of OpenROAD (signal 11) inside ``repair_timing``.

The router warned that 254 pins of the turned macros have no access point
on the routing grid (``DRT-0418``), where release 1.0's upright macros had
none; it routed them all. The turned macros' origins were placed for the
supply straps, not for the signal tracks.

Not done: sign-off of this lane, and a placement with the macro pair moved
west to widen the east column. Since the top could not be built on this
partition (runs top-trial-column and the two after it), the lane was not
taken further.
