Top, clock-tree buffer distance of 200 um (trial, not taken)
============================================================

The globally routed top of run top-full-second (RTL 66e64d5, flow 469ce67)
taken through the clock-tree stage again at three threads in a build folder
of its own, with the tree builder's distance between buffers at 200 um in
place of 100 um (``CTS_BUFFER_DISTANCE``, flow/cts.tcl). Nothing was routed.

Why: the top's ``clk_core`` tree is an H-tree over a sink region about
3.4 mm wide, whose first segments are 44 and 22 wire units long; with a
buffer every 100 um its registers sat 17 to 18 buffers deep, 2.99 to 3.94 ns
from the port at the slow corner by the stage's own estimate.

====================================== ==================== ==================
figure, after the tree (estimates)     top-full-second      this trial
====================================== ==================== ==================
register latency, slow corner          2.99 to 3.94 ns      2.78 to 3.63 ns
register latency, fast corner          1.45 to 1.86 ns      1.33 to 1.72 ns
partition clk_core pins before delay   1.68 to 1.82 ns      1.38 to 1.51 ns
functional hold endpoints              1,036                904
hold buffers, functional               1,422                1,295
worst clock pin slew, slow corner      0.323 ns             0.462 ns
setup after repair, core               -1.259 ns            -1.216 ns
====================================== ==================== ==================

The longer segments took 0.2 to 0.3 ns off the latency and 9% of the hold
buffers, but the skew stayed at 0.85 ns, most of it between the gated
branches (the latest register sits behind a clock gate of the register file)
and the free ones, and the worst clock pin slew rose by 0.14 ns, against
sign-off's clock slew item that is already open. The distance stays at
100 um on both levels.
