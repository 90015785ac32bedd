Top: repair on the routing stage's own global route (trial)
===========================================================

The same start as run top-trial-route (the ``tree_groute`` database of run
top-trial-tree-groute, RTL 66e64d5), the routing stage at eight threads in
a build folder of its own, with the routing scripts of commit 2ae26e9:
``ROUTE_ITERATIONS = 64``, ``ANTENNA_ROUNDS = 3`` and ``ROUTE_REPAIR =
full``, which repairs slew, capacitance, setup and then hold on the
stage's own global route, each step followed by legalization and an
incremental route, before antennas, fill and detailed routing.

Why: in run top-trial-route the routing stage's fresh global route
detoured nets that the tree_groute stage had repaired, and nothing
repaired them before detailed routing (-9.887 ns at that route, -9.729 ns
extracted).

======================================== ==================== ====================
figure                                   top-trial-route      this run
======================================== ==================== ====================
overflow at the stage's global route     2,352                2,352 (the same route)
setup at that route, slow corner         -9.887 ns            -9.887 ns
repair on it                             none                 24 slew and 9
                                                              capacitance
                                                              violations: 20
                                                              buffers, 56 cells
                                                              resized, 8 hold
                                                              buffers
setup, hold after the repair             n/a                  +0.093 ns, +0.036 ns
router violations by round               38,491 ... 0 after   37,809, 6,380, 5,895,
                                         22 rounds            683 ... 0 after 17
                                                              rounds (45 minutes)
antenna nets after routing, and after    318; 15, 3, 2        312; 26, 2, 1
each of three rounds
signal wire                              4.24 m               4.04 m
whole stage                              1 h 57 min           1 h 51 min
extracted setup, slow corner             -9.729 ns            -1.916 ns
extracted hold, fast corner              -0.032 ns            -0.037 ns
======================================== ==================== ====================

The repair on the route that the detailed router then follows kept most of
it: setup -1.916 ns after routing and extraction, against -9.729 ns, and
200 mm less wire. The worst path is now an ordinary one, with no detoured
net on it: the register file's ``part_select[3]`` through the read-back
multiplexer to ``read_stage_word[1]``, through a chain of ``sg13g2_buf_1``
and small AND-OR gates at up to 1.37 ns of slew, with its capture clock
0.59 ns earlier than its launch clock (3.51 against 4.10 ns, the spread of
the top's own tree)::

    4.10 ^ u_top_regs.part_select[3]$_DFFE_PN0P_/CLK
    8.33 ^ _31664_/Y (sg13g2_a221oi_1)          slew 1.37
   11.84 v u_top_regs.read_stage_word[1]$_DFF_P_/D
   10.65   capture clock, -1.92 slack (VIOLATED)

Hold misses by 0.037 ns at a capture macro's data pin
(``u_capture.u_capture_lo.u_macro``), as in run top-full-second. One
antenna net is left after the three rounds. This top was not taken
through the finish stage: run top-trial-route showed that stage's fresh
global reroute of the touched nets detouring others (-7.302 ns), so that
stage's reroute is the next change to judge. Figures are the flow's own,
on its extraction scaled as sign-off scales it; no sign-off run was made
on this trial.

Finish stage on this route (trial)
----------------------------------

The finish stage (``FINISH_REPAIR = extracted``, with the legalization
held to the changed cells of commit 405a8b1) then ran on this routed top
at eight threads. Its repair on extracted parasitics found 601 setup
endpoints and reached -0.422 ns on its own view (375 cells resized, 113 pin
swaps, 88 buffers in 204 nets for slew and capacitance, 9 hold buffers,
hold +0.051 ns); legalizing left 468 cells free with 39,944 locked (the
stage's message counted the seven fixed macros and partitions among the
468, so 461 added or resized cells), and 1,161 nets were routed again from a fresh global route, to no
router violation, with antenna nets 32, then 1, then 0. Extracted at the
end: setup **-2.648 ns** (worse than the -1.916 ns it started from), hold
+0.049 ns. The fresh global route of the reroute detoured a net again: the
worst path starts at a stage mask register,
``u_top_regs.gen_stage[3].gen_mask[1].mask[16]``, whose output now carries
1.45 pF (3.75 ns of slew) into the register read-back::

     7    1.45    3.75    1.63    5.50 ^ ...gen_mask[1].mask[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
     1    0.00    0.85    4.95   10.45 v _29886_/Y (sg13g2_nand2_1)

So on the top the finish stage's repair is undone by its own reroute; the
reroute has to keep the routes that the repair saw (an incremental route of
the touched nets only) before that stage helps the top.
