Top, trial of delayed partition clocks at the clock-tree stage
==============================================================

The globally routed top of run top-full-first (RTL 66e64d5, flow d43044b),
taken through the clock-tree and scan-hold stages again with the flow of
the next commit, at four threads in a build folder of its own, with
``LANE_CORE_CLOCK_DELAY = 0.45``: after the tree, each partition's
``clk_core`` pin gets buffers beside it until its clock arrives 0.45 ns
later than the latest of the four did. Then a global route as the routing
stage makes it. Nothing was routed in detail or signed off.

Why: flat timing of run top-full-first put the partitions' registers 0.45 to
0.6 ns before the top's at the slow corner (partitions 2.68 to 3.39 ns, top
3.22 to 3.89 ns, skew 1.212 ns), and the clock-tree and scan-hold stages
inserted 3,296 hold buffers, many on the paths from the partitions' read
ports into the merge. They add to the strip's congestion, whose global route
after the tree overflowed 3,806 times against 1,732 before it.

::

    [INFO FLW-0192] u_lane0 clk_core: 3 delay buffers, arrival 1.815 to 2.299 ns (target 2.265 ns).
    [INFO FLW-0192] u_lane1 clk_core: 4 delay buffers, arrival 1.721 to 2.374 ns (target 2.265 ns).
    [INFO FLW-0192] u_lane2 clk_core: 4 delay buffers, arrival 1.680 to 2.307 ns (target 2.265 ns).
    [INFO FLW-0192] u_lane3 clk_core: 3 delay buffers, arrival 1.815 to 2.315 ns (target 2.265 ns).

================================== ==================== ==================
figure                             top-full-first       this trial
================================== ==================== ==================
functional hold endpoints at tree  1,235                1,036
hold buffers, functional           1,650                1,422
hold buffers, shift mode           1,646                1,360
setup after tree repair, core      -1.255 ns            -1.259 ns
global-route overflow after tree   3,806                3,998
setup at that global route, core   -14.443 ns           -6.691 ns
================================== ==================== ==================

The delay took 514 hold buffers (16%) out; the overflow after the tree did
not fall, and the setup figure at global route follows single detoured nets,
so it shows little. Skew across levels was not measured, since that needs the
final netlists and parasitics; by the pin arrivals above the partitions'
registers would move by about +0.5 ns at the slow corner, against a top spread
of 0.668 ns. The setting is in the Makefile for the next top layout.

A second trial at placement, with a placement density of 0.56 in place of
0.62 (the congestion map of run top-full-first is hottest in the centre and
east of the strip while its west is cooler), gave a placed setup slack of
+0.161 ns, global-route overflow 1,374 (1,732) and -0.155 ns after repair at
global route (-1.508 ns); after the tree, though, the global route overflowed
4,560 times (-5.223 ns). The density was left at 0.62.
