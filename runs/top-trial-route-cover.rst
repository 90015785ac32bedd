Top: the routing stage's repair stopped on guides that miss a pin (clean build and trials)
==========================================================================================

A clean build of both levels by ``make signoff`` at eight threads, in a
clone at commit 6a7bc6f (RTL 66e64d5), with a build folder of its own. The
lane came out byte-identical to run lane-routed-ninth up to its final
database (the placed, clock-tree, routed and final databases and the final
DEF compare equal), so the lane's views did not change. The top was built
on those views, the first top built on the lane of run lane-routed-ninth.

Top stages up to the routing stage, at eight threads:

========================================= ============================= ===========================
figure                                    top-trial-tree-groute (four   this build (eight threads)
                                          threads, earlier lane views)
========================================= ============================= ===========================
stage times, synthesis to tree_groute     not comparable (stages run    30, 2, 4, 149, 150, 126,
(s)                                       one by one)                   16 and 185
overflow at the tree_groute stage's       2,240                         1,977
global route
setup before and after the tree_groute    -8.961 (this build's view),   -8.961 ns, -0.748 ns
stage's repair                            +0.008 ns after
hold after that repair                    -0.061 ns                     -0.127 ns
overflow at the routing stage's global    2,352                         2,049
route
setup, hold at that route                 -9.887 ns, n/a                -6.299 ns, -0.074 ns
========================================= ============================= ===========================

What failed
-----------

The routing stage stopped in its repair on its own global route
(``ROUTE_REPAIR = full``). Its electrical repair ran (21 slew and 11
capacitance violations, 23 buffers, 5 cells resized) and was legalized;
the setup repair then found 99 endpoints at -2.249 ns and stopped at its
first move::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _14806_.
                       The following pins are not covered: _41472_/A .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_41470_/Y' and net
                     '_14806_' at grid (1638000, 1141200): found route to 1 pins, expected 2
    Error: route.tcl, 34 RSZ-0074

Twenty-one nets were named by GRT-0304. Run top-trial-route-repair, from a
different placement, had not met one.

Cause
-----

A probe on the same tree_groute database ran the stage's ``pin_access``
and CUGR global route and printed the guides: CUGR's guides leave some pins
outside every guide of their net. Net ``_14806_`` has its load
``_41472_/A`` in the gcell row from y = 1,159.2 um, while its guides end at
that row's lower edge; ``_00004_`` has its sink at x = 994.3 to 994.7 um and
its guides end at x = 993.6 um, and its driver at y = 957.0 to 959.2 um with
guides ending at y = 957.6 um. Each missed pin lies a little above or to the
right of a gcell's lower or left edge, one gcell beyond the guides. By the
probe's own test (a pin's centre inside some guide box of its net), 33,156
of the 40,679 nets miss at least one pin. The detailed router extends its
guides to the pins, but the resizer rebuilds each net's tree from its
global route, and on such a net it stops.

Variants on the same database, at four threads, each through the routing
stage's repair only:

======================================================== ====================================
variant                                                  result
======================================================== ====================================
the stage as committed (repro)                           RSZ-0074 on ``_14806_``, as above
incremental routes by FastRoute after each legalization  RSZ-0074 on ``_14806_``
one legalization after all three repairs                 RSZ-0074 on ``_14806_``: the missed
                                                         pins come from the stage's first
                                                         global route, not from legalization
a fresh CUGR route after each legalization               stopped: GRT-0076, a new hold
                                                         buffer's net had no guides, with
                                                         62,159 overflow
the nets whose guides miss a pin routed again by the     ran to its end: setup -0.438 ns,
incremental router before the repair                     hold +0.037 ns after the repair
======================================================== ====================================

In the last variant, 5,347 nets still had a pin centre outside their
guides by the probe's test after the incremental route, and the resizer
named none of them.

Fix
---

Commit 96e4730: before the top's repair on the routing stage's global
route, ``route_uncovered_pins`` (flow/route.tcl) finds the nets whose guides
miss a pin's centre and routes them again by the incremental router (a pin
of each is taken off its net and put back inside an incremental route).
The lane's routing stage repairs in another branch and is unchanged.

The clean build, started again at that commit, stopped at the same place
with another error: the stage had estimated parasitics on the global route
and written its reports before the pins were taken off and put back, and
the repair then found the parasitics inconsistent (``EST-0104
inconsistent parasitics state``). Commit c92b71f moves the step to right
after the global route, before the first estimate, the order of the probe
above. The routing stage of that commit, cut off after its repair and run
at eight threads on the same database, routed 33,156 nets again and ran
the repair to its end: setup -6.370 ns at the covered route, -0.438 ns and
hold +0.037 ns after the repair. The clean build goes on from there.
