Top: tie cells, far register groups, gated branches and scaled estimates at routing (trial, failed at extraction)
=================================================================================================================

A trial build of the top at eight threads by ``make top-route`` in a build
folder of its own, started from the cached floorplan and grid of run
top-full-third and that run's lane views (the lane's stages held with
``make -o``). Its flow was that of commit a7eb58a but for a comment in the
routing stage: commit b69ea7b's three changes at placement and the tree
stage, and the routing stage's repair on slow-corner estimates scaled by
1.40 (``ROUTE_CAP_SCALE``).

Why, from run top-full-third: the AUX log's read registers, moved to the
macro's pins after global placement, left their tie cells up to 666 um
behind (one such 2-pin net was routed over 8.5 mm with 5.17 ns of slew);
one far-register clock buffer drove registers 1.4 mm apart (239 ps of clock
slew at the typical corner on 9 pins); the register read-back's capture
registers, behind a clock gate, took their clock 0.67 ns early, the top's
worst setup path; and the repair before detailed routing worked on
estimates that the extraction exceeded by a median of 1.37 to 1.40 times on
nets of 0.05 to 0.2 pF (-0.438 ns before detailed routing, -1.606 ns after).

====================================== ===================== =====================
figure (clk_core, slow corner setup,   run top-full-third    this run
fast corner hold)
====================================== ===================== =====================
tie cells moved beside their loads     n/a                   97
far-register groups split              n/a                   30
clock gates delayed, buffers           n/a                   45 of 100, 56
worst clock pin slew at the tree       0.431 ns (slow)       0.206 ns (slow)
stage, estimated
tree stage, after repair               -1.805 ns, hold       +0.036 ns, hold
                                       +0.030 ns             +0.030 ns
global route after the trees,          -0.748 ns, hold       -0.074 ns, hold
after repair                           +0.026 ns             +0.036 ns
overflow after the trees               1,977                 1,904
routing stage's global route           2,049, -6.370 ns      1,611, -5.677 ns
overflow, setup before repair
after its repair                       -0.438 ns, hold       -0.515 ns on estimates
                                       +0.037 ns (unscaled)  scaled by 1.40, hold
                                                             +0.016 ns
router violations after each round     24,099 ... 0 (8)      23,324, 5,386, 4,871,
                                                             214, 6, 5, 5, 0
antenna nets found before each round   274, 9, 2             247, 11, 2; 1 after
                                                             the third
====================================== ===================== =====================

The stage then stopped when it read back its own extraction: ``[ERROR
STA-1670] build/top/route.slow.spef line 38112, syntax error``, and make
deleted the routed database. The clock gate delay buffers had been named
after the count dictionary of the whole loop (Tcl's ``dict incr`` returns
the dictionary, not the count), so their net names held spaces, which the
SPEF writer wrote as they were. The tree stage's test on the database of
run top-full-third had shown the buffers' count and arrivals but not their
names. Fixed in commit 51974e8, whose test on that database gave 131
buffers with names of one word each.

Decision: the changes stand on the figures up to detailed routing; the
next full pass (run top-full-fourth) routes, extracts and signs them off.
The top's estimates stay unscaled before the routing stage (run
top-trial-scale). One antenna net was left after the third antenna round,
which the full pass will show at sign-off if it recurs.
