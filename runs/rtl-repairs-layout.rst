Layout and sign-off of the repaired RTL (run rtl-repairs-layout)
=================================================================

This run builds the repaired RTL (faults D1 to D11, design review) with
`make` in clean clones beside the workplace, at eight threads unless a
paragraph says otherwise, and signs off what it reached. It follows run
rtl-repairs-first, whose top had 5,817 global-route overflows after the
trees.

Lane
----

A clean clone of commit 1858539 built the lane to its views with ``make
THREADS=8 lane-views``. Its stages gave the figures of run
rtl-repairs-first at every stage, and its final DEF and timing views are
byte for byte those of that run's lane (built at six threads, its ECO round
by hand): the committed ECO round with the router held open (commit 4af5cb5)
ran without a crash.

============================ ============= ============= ===============
stage (flow's extraction)    setup core    setup lane    hold (worst)
============================ ============= ============= ===============
routed                       +0.076 ns     +1.453 ns     -0.054 ns
finished                     -0.284 ns     +1.393 ns     +0.022 ns
after the ECO round          +0.138 ns     +1.478 ns     +0.009 ns
============================ ============= ============= ===============

Stage times with other work on the machine: placement 76 s, global route
135 s, trees 46 s, routing 2,343 s, finish 1,623 s, ECO 895 s.

``signoff run -j 4 signoff/dptrg_lane.toml --record`` on that lane:
**SIGNOFF FAIL**, 29 checks passed (the lock compared), failed: electrical.
Two items of 19: capacitance at the slow corner in each mode, one pin, the
register ``u_read.read_data[3]`` (a ``sg13g2_sdfrbpq_1``) into 309.7 fF
against 300 fF. Setup +0.138 ns, hold +0.009 ns, 23.59 mW. The net,
``current_symbols[3]``, runs from the read side at x = 165 um to two loads
near x = 300 um and five near x = 620 um. The ECO round's step for drivers
over 270 fF listed it (0.31 pF on the flow's extraction) but did not size it:
it looks the instance up by the name that the timing report prints, in which
the brackets are not escaped, and finds none, which holds for every register
of a bus. Sizing would not have lowered the load in any case. Commit 9e6ce44
adds the lane's own ECO step (flow/lane_eco.tcl): a signal net over 290 fF on
the extraction is split by a buffer midway to its far loads.

A second clone, given a copy of that lane's build, took it to the split
with ``make THREADS=6 lane-views``, which redid the finish and ECO stages
only, at six threads. Its lane stages' inputs equal commit 9e6ce44's, and
``make`` in that clone took the lane as current on commit 9e6ce44 and on
every later commit. A rebuild at the Makefile's eight threads was not run
for this lane; the unsplit lane gave the same final DEF at six and at eight
threads (above). The round split three nets:
``current_symbols[3]`` (seven loads behind a buffer at 357.4, 610.8 um),
``net4610`` (seven) and ``u_regs.wdata_in[5]`` (three). After the round:
setup +0.085 ns on ``clk_core`` and +1.426 ns on ``clk_lane``, hold +0.044
and +0.049 ns (flow's extraction; +0.138 ns and +0.009 ns without the
split). The lane's timing views changed with it: at the slow corner the
values of 246 ports moved, by up to 0.090 ns on the functional inputs
(``lane_sym[31]``) and up to 0.367 ns on the scan ports (``scan_mode``), so
the top is built on this lane.

``signoff run -j 4 signoff/dptrg_lane.toml --record`` on commit 9e6ce44's
lane: **SIGNOFF PASS**, 30 checks passed, the lock compared (not applicable:
frozen, rebuilt, levels, record). Setup +0.085 ns, hold +0.044 ns, 23.59 mW,
static drop 0.163% (VSS, limit 0.64%), worst capacitance now
``u_read.read_data[63]`` at 285.5 fF, worst slew a band repeater's input at
2.333 ns against 2.507 ns. Its figures are the lane's rows of
``signoff.csv``.

Top placement trials
--------------------

The repaired top's netlist (37,243 cells, the floorplan and grid of run
rtl-repairs-first, on that run's lane views) was placed and routed globally with other density
settings, each once, by the committed place and global-route scripts with
the settings changed. Timing-driven placement raises its target density by
about 0.05 before its routability passes. With release 1.2's 0.62 and cap
0.66 it started them at 0.667, above the cap, so the first pass was
reverted and no cell was inflated (GPL-0053, GPL-0089 in the log).

=================== ============ =========== =========== ================ ================
density, cap        routability  overflow    wire (mm)   setup placed     setup groute
=================== ============ =========== =========== ================ ================
0.62, 0.66 (1.2)    1 pass       2,838       4,925       +0.166 ns        -0.080 ns
0.56, 0.66          4 passes     1,924       5,303       +0.180 ns        stopped (RSZ-0074)
0.58, 0.72          6 passes     1,049       5,230       +0.225 ns        -0.628 ns
0.58, 0.78          9 passes     878         5,391       +0.185 ns        -2.102 ns
0.55, 0.72          3 passes     786         5,298       +0.166 ns        +0.097 ns
=================== ============ =========== =========== ================ ================

Setup after the global route's repair is at the slow corner on global-route
estimates. At 0.58 the worst paths ran from sequencer registers through
long-wire buffers spread over the die, one of them at its south edge
(y = 15 um, below the partitions' row); at 0.58 with a cap of 0.78 the worst path
crossed long-wire buffers of 0.29 pF each and then a string of five repair
buffers. The setting 0.55 with a cap of 0.72 went on to the trees: 2,420
overflows after them against 5,817, and -4.442 against -8.339 ns before the
tree stage's repair. Commit 9514c83 makes it the top's setting. The
tree stage of that trial, and of this run, stopped in its setup repair with
RSZ-0074 ("Failed to build tree from global routes ... found route to 2
pins, expected 3") after the incremental route could not restore five
nets' segments from their guides (GRT-0304); the pre-tree stage of the
0.56 trial stopped the same way. A full global route in the same session
(commit a00d0c5) overflowed 80,610 times and stopped on a tree net
without guides (GRT-0076). Commit 6f00f0c runs such a repair once more on
placement estimates.

Top
---

The top was built with ``make THREADS=8 top-views`` in the clone that
holds commit 9e6ce44's lane: its stages up to the trees on commit 9e6ce44,
the global route after the trees on commit 08e155a and the routing stage
on commit f70ffd6, each stage redone by ``make`` after the commit that
changed its scripts. Synthesis gives 37,243 cells with 5,875
flops, stitched as nine chains of 588 and one of 583.

================================ ============= ============= ============== =========
stage                            setup core    setup lane    hold (worst)   overflow
================================ ============= ============= ============== =========
placed (ideal clocks)            -0.102 ns     +2.535 ns     n/a            n/a
global route, after repair       +0.049 ns     +2.527 ns     n/a            775
trees, after repair              -1.456 ns     +2.211 ns     +0.031 ns      n/a
after the trees' global route    -0.033 ns     +2.151 ns     +0.030 ns      2,267
routing stage, after repair      -2.009 ns     +2.092 ns     -0.080 ns      2,202
================================ ============= ============= ============== =========

The same netlist on the unsplit lane (commit 1858539's) gave +0.166 ns
placed and 786 overflows; the partition's new port timing moved the
placement. The congestion after the trees is spread along the strip
(``rtl_repairs_layout_tree_congestion.png``) where run rtl-repairs-first's
stood in the centre region.

The first tree stage, on commit 9e6ce44, stopped as the trial had: the
setup repair stopped with RSZ-0074 after restores of several nets had come
back without some of their pins (GRT-0304), and its repeat on placement estimates ended in a crash of
OpenROAD (signal 11 in GlobalRouter::addDirtyNet from the legalizer, the
same stage on the unsplit lane too). The routing stage mends such nets once
before its own repair (``route_uncovered_pins``): after the tree stage's
first global route 28,141 nets had guides that missed a pin. Commit 08e155a
runs that procedure after every full global route and at the end of every
incremental one in the top's tree and routing stages. A trial of the tree
stage on the unsplit lane with its incremental routes by FastRoute stopped
with RSZ-0074 on the same net as before; one with every route by FastRoute
was stopped by hand before its repair, to free the cores. With it the tree stage routed about 5,500 nets again after each
repair; six restores, on two nets, still came back without a pin, and every
repair ran to its end.

The routing stage's repair on the global route (its estimates scaled by
``ROUTE_CAP_SCALE``, -7.139 ns before repair) then stopped the same way,
with the guides covered: 37 restores came back short of a pin and RSZ-0074
followed. Three changes to the top's routing stage followed, each after
the stop of the one before:

- commit 405fdd1: each ``repair_timing`` of the stage times the nets on
  placement estimates inside the global router's incremental mode, as the
  lane's ECO round repairs on extracted parasitics. The first move, a buffer
  removal, merged nets that the router's FastRoute structures did not hold
  (GRT-0013).
- commit 0aeab49: buffer removal left out. The setup repair ran (-3.762 to
  -2.997 ns on placement estimates, 1,111 cells resized, 372 buffers), and
  the end of the incremental route stopped on a new buffer off the rows
  without pin access (DRT-0073).
- commit f70ffd6: the repair's cells are legalized before the incremental
  route ends. The stage's repairs ran to their end: setup -2.009 ns and
  hold -0.080 ns on its global route, with the slow corner's estimates
  scaled by 1.40.

The routing stage's detailed routing was running when this record was
written, and the finish and ECO stages, the views, the own checks and
sign-off of the top were not run. The rows above are from the stages' logs
(``FLW-0131``, slow corner for setup and fast for hold, on the stages' own
estimates).

At the tree stage, on placement estimates at the slow corner with the
trees propagated, the top's own registers take ``clk_core`` from 4.087 to
4.947 ns (1% to 99%: 4.267 to 4.656 ns) and the partitions' clock pins
from 2.688 to 2.957 ns. The latest are merge and parser registers behind
the tree's far and near groups and a register-file counter at 4.947 ns.
With the partition's own 1.170 to 1.784 ns from its pin (run
rtl-repairs-first's lane) that is about 1.09 ns across levels before the ECO
round balances the partitions' pins, against the 0.7 ns limit and about
0.79 ns in run rtl-repairs-first. The spread placement takes the top's
registers over a longer tree.

Pictures, reduced to 256 colours as ``make records`` reduces them:
``rtl_repairs_layout_tree_congestion.png``, the top's congestion at the
global route after the trees (the stage's own picture);
``rtl_repairs_layout_units.png``, the placed top by unit, and
``lane_rtl_repairs_layout_final.png``, the split lane routed, by layer, both
drawn by the flow's image stage (``make build/top/place.png
build/lane/final.png``) in a third clone given copies of the run's lane and
placed top. ``make records`` itself was not run, since the top has no
routed database.
