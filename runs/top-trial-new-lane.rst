Top on the lane-routed-fifth views, stopped in routing (trial)
==============================================================

The top built by ``make THREADS=8 build/top/route.odb`` in the clone of run
lane-routed-fifth, at commit a3ee767: the views of that lane, the scan
input port buffers (commit bf96f13) and the far-register clock buffers
(commit adaca3d), RTL 66e64d5. It was stopped in the routing stage's second round of detailed routing,
which would not have finished within the session; nothing was signed off.

========== ======== ========================== ========================== =====================================
stage      time     setup slow, core / lane    hold fast, core / lane     against top-full-second
========== ======== ========================== ========================== =====================================
place      156 s    +0.158 / +2.248 ns         ideal clocks               +0.217 / +2.996 ns; within the trial
                                                                          bound
groute     902 s    -1.634 / +2.233 ns         ideal clocks               overflow 2,407 (1,732); -15.219 ns
                                                                          before repair (-8.121 ns)
cts        319 s    -2.805 / +2.323 ns         +0.028 / +0.041 ns         1,287 hold buffers (1,422); 595
                                                                          registers in 213 groups given their
                                                                          own clock buffer
scan hold  27 s     shift +6.563 / +6.670 ns   shift +0.100 / +0.148 ns   1,225 hold buffers (1,360)
route      stopped  -4.642 / +2.268 ns at its  -0.143 / +0.084 ns         overflow 6,088 (3,998) at the routing
                    global route                                          stage's global route; 57,237 router
                                                                          violations after the first round
                                                                          (48,984)
========== ======== ========================== ========================== =====================================

The floorplan check passes (utilization 53.0%, centre region 49.5%). The
partitions' ``clk_core`` pins took 3 or 4 delay buffers each, arriving at
2.389 to 2.473 ns against a target of 2.359 ns. By the stage's own
estimates the top's registers sit 3.03 to 3.93 ns from the port (2.99 to
3.94 ns in top-full-second), and the worst clock pin slew is 0.476 ns at
the merge's registers (0.323 ns): with this lane and placement the hold
buffers fell by 9%, but the far-register buffers did not lower the worst
leaf slew, which comes from clusters of the merge's registers. Global-route overflow rose with this
placement (congestion map ``top_trial_new_lane_congestion.png``, hottest
again at the high capture macro's pin edge), and setup after the tree's
repair is 1.5 ns worse. After the tree the routing stage's global route
overflowed 6,088 times (3,998), so this layout would not route better than
that of run top-full-second; the top's congestion, not the lane, is what
limits it.
