Top: detailed routing to the router's end (trial)
=================================================

The top of run top-trial-tree-groute (RTL 66e64d5, flow d332fe9, on the
partition views of its time, at four threads up to the tree_groute stage)
went on from its ``tree_groute`` database through the routing stage at
eight threads, with the router's round limit raised from 3 to 64 and three
antenna rounds (``ROUTE_ITERATIONS = 64``, ``ANTENNA_ROUNDS = 3``), in a
build folder of its own.

Why: the top's detailed routing had always been stopped after four rounds,
with 1,086 violations left in run top-full-second, so it was not known
whether the router converges on the current floorplan at all.

Routing stage
-------------

======================================== ======================================
step                                     figure
======================================== ======================================
global route of the stage                overflow 2,352; setup -9.887 ns at the
                                         slow corner, hold -0.074 ns fast
detailed routing, violations by round    38,491, 6,397, 5,929, 429, 208, 168,
                                         154, 136, 128, 59, 9, 4, 4, 2, ... 1,
                                         0 after the 22nd round (52 minutes)
antenna nets after routing               318
first antenna round                      18,209 violations at its first round,
                                         0 after its sixth (17 minutes);
                                         antenna nets 318 to 15
second and third antenna rounds          15 to 3, then 3 to 2 antenna nets
                                         (about 20 and 11 minutes)
whole stage                              1 h 57 min wall time, 6.9 GB
wire                                     4.24 m: Metal2 0.36, Metal3 1.20,
                                         Metal4 0.98, Metal5 1.68, TopMetal1
                                         0.02 m; 381,856 vias
extracted, slow corner setup             -9.729 ns (``clk_core``), +2.232 ns
                                         (``clk_lane``)
extracted, fast corner hold              -0.032 ns (``clk_core``), +0.092 ns
======================================== ======================================

The router converges on this floorplan: no violation is left, where four
rounds had left 1,086 on the earlier one. Each antenna round starts the
router's first passes again on the whole top.

Timing is not met. The tree_groute stage had met setup (+0.008 ns) after
its repair on its own global routes, but the routing stage routes the whole
top globally again, and that route detoured some nets once more: setup read
-9.887 ns at it, before any detailed routing. The worst path runs from the
merge's ``high_level[0]`` register through one ``sg13g2_buf_1`` that drives
1.37 pF (8.44 ns of slew) to the merge's condition registers::

     7    1.37    8.44    4.67   11.08 ^ place13978/X (sg13g2_buf_1)
     3    0.09    3.16    7.63   18.71 v _52831_/Y (sg13g2_nand2_1)
                                 -9.73   slack (VIOLATED)

Nothing repairs between that global route and detailed routing on the
top, so the flow (commit 2ae26e9) now runs the tree_groute stage's repair
(electrical, setup, then hold, each with legalization and an incremental
route) on the routing stage's own global route as well, for the top
(``ROUTE_REPAIR = full``).

Finish stage on that route (trial)
----------------------------------

The finish stage then ran at four threads on this routed top with
``FINISH_REPAIR = extracted``, with the finish script of commit 0802aa3
(whole-layout legalization, before commit 405a8b1 held it to the changed
cells):

======================================== ======================================
step                                     figure
======================================== ======================================
electrical repair on extracted            97 slew and 136 capacitance
parasitics                               violations; 75 buffers in 217 nets,
                                         50 cells resized
setup repair (sizing and pin swaps; it   -4.906 to -1.232 ns on its own
buffered nothing)                        estimate, 467 cells resized, 156 pin
                                         swaps
hold repair                              16 hold buffers, +0.050 ns
nets routed again                        2,313; the whole top globally, then
                                         in detail: 25,509 violations at the
                                         first round, none after the eighth
antenna rounds                           28, then 4, then 0 antenna nets
extracted, slow corner setup             -7.302 ns (``clk_core``), +2.232 ns
                                         (``clk_lane``)
extracted, fast corner hold              +0.047 ns (``clk_core``), +0.092 ns
======================================== ======================================

The repair mended the nets that the routing stage's global route had
detoured, but the finish stage routes the touched nets again after a fresh
global route of the whole top, and that route detoured others: the worst
path now runs from the host configuration's ``request_address[2]`` through
one ``sg13g2_buf_2`` that drives 1.54 pF to a register-file clock gate::

     8    1.54    4.01    1.78    9.71 ^ place14095/X (sg13g2_buf_2)
     1    0.06    2.19    7.08   16.79 v _44914_/Y (sg13g2_nor2_1)
                                 -7.30   slack (VIOLATED)

On this top, each fresh global route leaves a few nets with detours of
several millimetres, and a repair only holds if the detailed routing
follows the route that the repair saw. The flow's own timing on the routed
trial (typical corner, the flow's extraction) shows no register clock pin
over 150 ps of slew; 37 data pins break their slew limits, on the detoured
nets.

Resizing ECO round on the finished trial
----------------------------------------

The lane's resizing ECO round (``flow/eco.tcl``) then ran on this finished
top at four threads. It resized 295 cells (the drivers over 270 fF) and
stopped at the first move of its setup repair (258 endpoints, -4.646 ns
on its own view), with signal 11 in the global router's dirty-net
callback::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# odb::dbITerm::disconnect()
    4# rsz::SwapPinsMove::swapPins(...)

With pin swaps left out (``-skip_pin_swap``) it stopped the same way at
the first resize (``GRouteDbCbk::instItermsDirty`` from
``dbInst::swapMaster`` in ``SizeUpMove``), although the 295 resizes by
``replace_cell`` before it had passed through the same callback. On the
lane the round's setup repair finds nothing to do, so it never moves a
cell there. The cause was not found; the top's finish stage leaves the
round out (commit a4e5b8d), so that a full pass reaches the top's views.
