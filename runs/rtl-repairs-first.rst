First layout of the repaired RTL (run rtl-repairs-first)
=========================================================

The RTL repairs of faults D1 to D11 (design review) change the lane's
aligner, decoder and descrambler and the top's merge, parser, capture and
AUX decoder. This run took main's repaired RTL through the flow in a clean
clone beside the workplace, the lane at six threads and the top at eight.
It is not a release run and stopped where the session ended; what it
reached is below.

Lane
----

The lane was built from commit 038c8e3, whose lane RTL, constraints and
flow equal commit 4b2e857's but for the ECO script (below). Its stages repeat the
release flow: placement 85 s, global route 144 s, trees 57 s, routing
2,602 s, finish 1,710 s at six threads with other work on the machine.
Synthesis gives 1,693 scan flops (eight more than release 1.0), stitched
as 288 and 285 on ``clk_lane`` and 280 on each ``clk_core`` chain.

============================ ============= ============= ===============
stage (flow's extraction)    setup core    setup lane    hold (worst)
============================ ============= ============= ===============
routed                       +0.076 ns     +1.453 ns     -0.054 ns
finished                     -0.284 ns     +1.393 ns     +0.022 ns
after the ECO round          +0.138 ns     +1.478 ns     +0.009 ns
============================ ============= ============= ===============

The finish stage's repair on the extraction left three ``clk_core``
endpoints at up to -0.284 ns, the read side's hit registers
(``u_read.rd_hits[26]``). Release 1.0's lane left the finish stage at
+0.426 ns, so its ECO round never made a setup move. Here the round's
first move crashed OpenROAD::

    RSZ-0094 Found 3 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(...)

The crash repeated on a second run from the same finished database. The
resizer marks the nets of each cell it resizes dirty in the global router,
which the lane's ECO session had not started, since the lane reroutes the
touched nets in full. Commit 4af5cb5 holds the router's incremental mode
open around the setup repair in that case. On the saved finished database
the round then resized one gate (-0.284 to +0.131 ns), routed the touched
nets again and ended at +0.138 ns. That ECO round was run by hand, with
the stage's environment and a copy of the ECO script that held the same
commands as commit 4af5cb5; make then took its outputs as current after
the stage's input stamp was rewritten. A clean rebuild runs the committed
script.

Top
---

The first synthesis of the repaired top had 6,005 flops, more than ten
scan chains of 600 take. The capture's own register on the sequencer's
fire was removed (commit be35f14), which shortens the capture's write delay
by one 128-bit stage, and the top then synthesized to 37,243 cells with
5,875 flops, stitched as nine chains of 588 and one of 583. The top was
built at eight threads from commit 88ca761 (its flow equals commit
4b2e857's).

================================ ============= ============= ============== =========
stage                            setup core    setup lane    hold (worst)   overflow
================================ ============= ============= ============== =========
placed (ideal clocks)            +0.166 ns     +2.548 ns     n/a            n/a
global route, after repair       -0.080 ns     +2.536 ns     n/a            2,838
after the trees' global route    -0.987 ns     +2.036 ns     -0.208 ns      5,817
================================ ============= ============= ============== =========

Release 1.2's top had 713 overflows at the global route and 2,019 after
the trees, with -0.480 ns after the trees (run release-1.2). The repaired
top has about 2,000 more cells (37,243 against 35,272 synthesized) and 377
more flops, most of them in the merge and the capture. The congestion map
of the global route puts the overflow in the centre region, x = 1,700 to
2,600 um, where the merge, the sequencer and the register file sit.

At the tree stage, on placement estimates at the slow corner (mean of early
and late arrival), the top's own registers take ``clk_core`` from 3.809 to
4.566 ns, 98% of them between 3.947 and 4.321 ns, and the partitions' pins
from 2.579 to 2.820 ns. The AUX decoder's registers, the latest in run
release-1.2 (4.671 ns), are no longer the tail; the latest are merge
registers behind far-group buffers. With the partition's own 1.170 to
1.784 ns from its pin the estimate across levels is about 0.79 ns before
the ECO round balances the partitions' pins.

The routing stage was running when the session ended. What was not run:
the top's routing, finish and ECO stages, the views, flat timing, the clock
skew check and sign-off of either level.

Pictures, each the flow's own reduced to 256 colours:
``rtl_repairs_first_units.png`` (the placed top, cells by unit),
``rtl_repairs_first_groute_congestion.png`` (the top's global-route
congestion before the trees) and ``lane_rtl_repairs_first_final.png`` (the
routed lane after its ECO round, wires by layer).
