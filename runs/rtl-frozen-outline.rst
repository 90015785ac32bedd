Main's top in the outline frozen with the RTL (run rtl-frozen-outline)
======================================================================

This run lays out main's RTL again with the top's core held at the outline
frozen with the RTL, both levels from scratch on a machine whose build cache
was empty (``make THREADS=8 lane-views``, then ``make THREADS=12
top-views`` from commit 1d544d8). Until that commit the floorplan script
set the core's height from the synthesized cell area at 54%, and on the
repaired RTL the die grew to 4.873e6 um2 against the outline's limit of
4.8e6 um2. The script now keeps 365 rows. The run had not finished
routing the top when this record was written, so there are no routed,
extracted or sign-off figures for it.

Lane
----

The lane's inputs are those of run rtl-eco-layout, and its ECO round ended
at the same figures: +0.085 ns setup and +0.044 ns hold on ``clk_core``,
+1.426 ns setup on ``clk_lane``, on the flow's extraction. Its sign-off
was not run again.

Top floorplan
-------------

::

    [INFO FLW-0141] Top core 3418.56 x 1379.70 um (2.48:1), utilization 51.2% of 1606678 um2, 56.3% once placed.
    pass  utilization 54.7% (cells 650310 um2, macros 235850 um2, area 1618922 um2)
    0 failures

The die is 3,437.76 x 1,394.82 um, or 4,795,056 um2. The floorplan and
scan check (flow/check_floorplan.tcl on the placed database, run by hand
with the build's settings) passed every item, with the placed top at
54.7% of the free area, against 52.5% for release 1.0 on the smaller RTL.

Top stages
----------

============= ======== ==================== ====================== ============
stage         time     setup ``clk_core``   hold ``clk_core``      overflow
============= ======== ==================== ====================== ============
synthesis     26 s     n/a                  n/a                    n/a
placement     114 s    +0.165 ns            -0.340 ns (ideal)      n/a
global route  121 s    +0.170 ns repaired   -0.337 ns (ideal)      1,059
trees         169 s    +0.055 ns repaired   -0.189 ns              n/a
tree stage    220 s    -0.283 ns repaired   -0.066 ns              2,910
routing       not done -0.991 ns at its GR  -0.063 ns at its GR    2,713
============= ======== ==================== ====================== ============

Setup is at the slow corner and hold at the fast corner, on the flow's
placement estimates. Against run rtl-eco-layout, whose core was 6 rows
taller, placement reads +0.165 ns instead of -0.581 ns and the tree stage
-0.283 ns instead of -0.260 ns, while the overflow after the trees rose
from 2,278 to 2,910. After the tree stage the worst setup endpoints are
the merge's ``hunt_expired`` into the counter registers of
``u_top_regs.gen_counter[2]`` (-0.28 ns) and a stage 7 mask register into
the sequencer's ``match_q[31]`` (-0.26 ns).

Detailed routing went from 29,065 violations after its first round to none
after its tenth. The antenna checks found 260, 19 and 4 nets, and the
second round's reroute ended with no violation after its tenth iteration.
The third antenna round's reroute stood at 90 violations after its third
iteration when this record was written. The tile iterations ran on one
thread for most of their time, the second round's sixth for over 40
minutes at a load average of 1.0, so the routing stage had taken about
3.6 hours against 6,430 s for all of run rtl-eco-layout's.

Not run
-------

The top's routing, finish and ECO stages did not end within the session,
so the top's views, own checks (latency, four-state, scan shift, flat
timing, skew), IR analysis and sign-off were not run on this top. The
setup miss of commit de023f9's top (-0.188 ns after its ECO stage, run
rtl-eco-layout) is listed in the pending items with this run's figures.

Pictures and excerpts
---------------------

``rtl_frozen_outline_units.png`` shows the placed top's cells by unit, and
``rtl_frozen_outline_congestion.png`` the global route's congestion before
the trees (no gcell at or over capacity, the worst at 97%, in the centre
region above lanes 1 and 2). In ``excerpts/rtl-frozen-outline/``:
``top_floorplan.txt``, ``top_stages.txt`` and ``top_route_progress.txt``.
