Lane, lane side fenced into the south band (trial, not taken)
=============================================================

The lane of RTL 66e64d5 and the flow of commit 469ce67, at four threads in a
build folder of its own, from the floorplan to the clock tree, with one
change outside the committed flow (first variant): before global placement, an inclusive
region over the south band (the core's width, from its south edge to the
lower macro's halo, y up to 201.68 um) holding every cell of the
``clk_lane`` domain (by the floorplan's own domain trace) and every cell
whose loads were all such cells, and a hook that put each cell that a later
stage added inside the band into the region before each legalization
(without it the legalizer moved a test buffer 441 um north, out of the band).

Why: in run lane-full-first the descrambler's output registers sat north of
the macro band while their XOR gates sat south, and the nets between them
crossed by the west channel (setup -1.490 ns on ``clk_lane``, 48 slew
misses). With the lane side fenced, every net that crosses the band starts
at a register.

========== ========================== ==============================================
stage      setup slow, core / lane    against lane-full-first (eight threads)
========== ========================== ==============================================
place      +0.626 / +1.936 ns         +0.619 / +1.545 ns; 3,490 cells (61,336 um2) in
                                      the band of 155,886 um2
groute     -0.052 / +0.857 ns         +0.318 / +1.157 ns; before repair +0.106 /
                                      -1.361 ns (+0.338 / +0.537 ns)
overflow   7,134, 560 gcells over     10, no gcell over capacity
cts        -0.280 / +2.145 ns         +0.155 / +0.917 ns
========== ========================== ==============================================

A second variant fenced only the descrambler's 75 registers (4,763 um2) into
the same band, so that the same 44 nets cross, but from registers: placed
+0.571 / +2.178 ns, then a global route with 16,716 overflows and 860 gcells
over capacity (1,042% at x = 806 um, y = 209 um), -0.380 / +1.004 ns before
repair. It was stopped there.

The congestion map of the first variant (``lane_trial_fence_congestion.png``) shows why: the west
channel beside the macros is over capacity from end to end (up to 256% at
x = 108 um), and so is the narrow strip at the macros' east ends (381% at
x = 806 um, y = 209 um, the lower macro's pin edge). With the lane side in
the band, the write port of the macro that faces north and everything that
the read side takes from the macro that faces south cross the band, more nets
than the descrambler's 44 did. The run was stopped in detailed routing, since
its global route could not converge. In the second variant the
registers' nets reach the write multiplexers of both macros, on both sides of
the band, so each crossing net now branches on both sides. Neither fence was
kept; the descrambler's crossing stays the lane's open setup and slew item,
and a floorplan with a wider west channel, or with the write data of the
macro that faces north taken round by registers on the core side, are the
ideas left.
