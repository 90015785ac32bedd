Top trial: clock trees and the north macros' pin edge
=====================================================

A trial of the top's new stages, on the RTL of commit 80a2313 and the routed
abstract of the lane's first pass (commit 27addc8), run stage by stage from a
copy of the flow in a scratch folder. It decided the clk_lane trunk, the
macro clustering of the clock tree and the soft blockages under the north
macros. Its figures rest on that earlier abstract.

clk_lane
--------

The tree builder took the four partitions' clk_lane pins as one cluster of a
macro tree, with the leaf buffers beside the port, because no cell can sit
inside a partition::

    [INFO CTS-0098] Clock net "clk_lane"
    [INFO CTS-0101]  Average sink wire length 1570.40 um
    [INFO FLW-0160] tree built, clk_lane: worst clock pin slew 1.697 ns at u_lane0/clk_lane.
    [INFO FLW-0131] before repair, clk_lane: setup slack 4.295 ns at the slow corner, hold slack -1.752 ns at the fast corner.
    [INFO FLW-0131] after repair, clk_lane: setup slack -6.779 ns at the slow corner, hold slack 0.143 ns at the fast corner.

Hold repair at the partitions' lane-bus inputs then broke setup by 6.8 ns.
Clustering the macro pins only within 100 um did not change clk_lane, whose
four sinks are its only ones. The clock-tree stage now replaces that tree by a
symmetric trunk in the three rows of the south margin: root buffer at the
port, one branch point between lanes 0 and 1 and one between lanes 2 and 3,
and a buffer halfway along every segment, five buffers from the port to each
partition::

    [INFO FLW-0191] Replaced the clk_lane tree of 9 buffers by a trunk of 13 along the south margin.
    [INFO FLW-0160] tree built, clk_lane: worst clock pin slew 0.086 ns at u_lane1/clk_lane.
    [INFO FLW-0131] before repair, clk_lane: setup slack 4.295 ns at the slow corner, hold slack -0.750 ns at the fast corner.
    [INFO FLW-0131] after repair, clk_lane: setup slack 2.212 ns at the slow corner, hold slack 0.207 ns at the fast corner.

clk_core's register tree had a depth of 17 to 18 buffers over the 3.4 mm strip,
and the tree builder added 220 delay buffers to balance the macro tree against
the partitions' insertion delay, which their timing views give.

Global-route overflow
---------------------

================================== ========== =====================
floorplan                          overflow   gcells over capacity
================================== ========== =====================
halo of 10 um under north macros   7,194      159
soft blockage 30 um under them     3,858      103
soft blockage 60 um under them     5,125      92
================================== ========== =====================

The overflow sat in the gcells under the high capture macro's pin edge, east
of the die centre, where the macro's 349 pins (spread evenly over its 784 um)
can leave only westwards, since the keep-out lies east of it. Only Metal3 and
Metal5 carry that traffic: the global route put 71% of the wire on the two
horizontal layers and almost none on TopMetal1. With 60 um the remaining
overflow stays in the gcells at the pin edge itself, so the flow keeps 30 um.

Worst paths
-----------

After repair at global route the worst ``clk_core`` path was -0.91 ns, from
the merge's strobe register through the in-flight count back to the strobe.
Synthesis merges the four lane strobe registers, which have one input, into one
flop; it drives all four partitions across the die as well as the merge's own
count, and the placer put it near lane 0. A register for the count next to the
merge logic, kept apart from the lane strobes, is the fix to try.
