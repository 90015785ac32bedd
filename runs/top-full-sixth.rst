Sixth full pass: a clean build by make signoff, both levels signed off
======================================================================

One ``make signoff`` at eight threads (``THREADS = 8``, the Makefile's
default) in a clean clone of commit d41cd55 with an empty build folder,
started at 07:58 and ended at 12:11 (4 hours 13 minutes). It built both levels from synthesis,
their hand-off views, the own checks, and signed off the lane and then the
top, each with ``signoff run -j 8 --record``.

One deviation, written down here: while the own checks ran (after every
stage and view had been built), commit 19337d3 was pulled into the clone.
It removed the pending rows of the top's setup and electrical checks, which
sign-off's timing checks, run with ``--only timing`` on this build's
finished top in a folder of their own, had found met (with the rows in
place the top's verdict could only be FAIL: a pending row that matches
nothing fails), and it added the record of run
top-trial-eco-setup-buffers. ``git diff d41cd55 19337d3`` touches
``signoff/pending``, ``runs/index.rst`` and that record alone; none is an
input of any stage, view or own check. Both sign-off runs therefore ran at
19337d3, on a build made at d41cd55. The locked limits were not compared
(``lock`` is not applicable: no lock folder stands beside a clone outside
the project's workplace); ``signoff run --only lock`` in the workplace at
commit f391858, whose locked limits are those of the clone, passed on both
levels.

What changed since run top-full-fifth (flow commits 13601cb, 822fc74 and
d41cd55):

- The extraction puts OpenRCX's scale factor back to 1 after each corner's
  file, so the typical-corner parasitics and Liberty views of both levels
  are nominal (the lane's typical SPEF is 1.12 times the old, net for net)
  and each later extraction in a session starts from nominal.
- The top's ECO round buffers weak logic drivers (more than 0.9 ns of
  extracted output slew) on paths within 0.05 ns of setup, and repairs
  hold on the 440 registers fed from the partitions' outputs with 0.10 ns
  of hold uncertainty; the top runs three rounds in one session.
- Flat timing reads each level's hand-off constraints for its mode and
  corner, and the parasitics once after them.

Lane
----

Its final database, DEF and netlist, its LEF and its slow and fast Liberty
views are byte-identical to run lane-routed-ninth's (as rebuilt in run
top-full-fifth); its slow and fast SPEF differ only in their date line; its
typical SPEF and Liberty view changed as intended. Sign-off: SIGNOFF PASS,
29 checks passed (setup +0.356 ns, hold +0.026 ns, power 23.01 mW); not
applicable: lock, frozen, rebuilt, levels, record.

Top
---

Floorplan and grid databases are byte-identical to run top-full-fifth's;
placement through routing gave the same slack lines (tree stage +0.036 ns
after repair, global route after the trees +0.069 ns, routing stage
-1.731 ns repaired at its global route and -1.476 ns extracted, hold
-0.030 ns; 1,500 overflows at the routing stage's global route; detailed
routing from 23,179 violations after its first round to none after its
ninth, then antenna rounds). The ECO stage:

============================================ =======================================
step (flow's extraction; setup at the slow   this run
corner, hold at the fast one)
============================================ =======================================
finished, before the rounds                  -1.476 ns, hold -0.030 ns
partition pins, clock gates                  as in run top-full-fifth: 8 swaps; 3
                                             gate delay buffers out, 3 in
round 1: extracted repair                    13 drivers resized, 14 buffers
round 1: weak setup drivers                  133 endpoints within 0.05 ns, 33
                                             buffered (output slews 0.93 to
                                             3.09 ns)
round 1: hold, then resizing                 -1.116 ns before; 190 cells resized,
                                             +0.106 ns before the reroute
after round 1 (749 nets rerouted)            -1.063 ns, hold +0.035 ns
round 2                                      1 driver resized, 1 buffer; 25
                                             endpoints, 8 weak drivers buffered;
                                             140 cells resized, +0.117 ns
after round 2 (306 nets rerouted)            +0.030 ns, hold +0.034 ns
round 3                                      no buffer; 65 cells resized, +0.103 ns
after round 3                                +0.049 ns, hold +0.034 ns
whole ECO stage                              74 minutes
============================================ =======================================

Sign-off of the top (with the lane's run of this build beside it):
SIGNOFF PASS, 30 checks passed; not applicable: lock, frozen, rebuilt,
record. Figures: setup +0.049 ns, hold +0.034 ns, 27,628 timed endpoints,
power 136.22 mW with the four partitions, cell area 732,290 um2.

================================== ======================================= =======================================
check                              run top-full-fifth                      this run
================================== ======================================= =======================================
setup, slow corner                 -0.184 ns, 1 of 11,758 endpoints        +0.049 ns (met)
hold, every corner                 met: +0.037 ns fast                     met: +0.034 ns fast
slew, capacitance, fanout          slew over on 11 pins (the ``scan_mode`` met
                                   port's net)
other checks                       routing, antennas, DRC (32 minutes),    routing, antennas, DRC (34 minutes),
                                   LVS, IR (0.7265%), clocks pass          LVS, IR (0.7266%, 8.72 mV, VDD at
                                                                           lane 2), clocks pass; power
                                                                           136.22 mW
``clk_core`` skew across levels    0.649 ns: top 3.701 to 4.350 ns,        0.642 ns: top 3.711 to 4.353 ns,
(slow corner)                      partitions 3.715 to 4.340 ns            partitions 3.711 to 4.339 ns; 0.361 ns
                                                                           at the fast corner
``clk_core`` insertion delay       4.350 ns                                4.353 ns (1.916 ns fast)
flat timing                        4 of 16 checks negative                 0 of 16: setup +0.049 ns at the top,
                                                                           +1.107 ns top to partition, +2.634 ns
                                                                           partition to top, +0.367 ns inside a
                                                                           partition; hold +0.028 ns partition
                                                                           to top (fast, both modes), +0.029 ns
                                                                           inside a partition
================================== ======================================= =======================================

Own checks (``make signoff`` runs them before sign-off, each recorded in
``build/own_checks.txt``): deskew latency, four-state reset, the floorplan
and scan checks of both levels, scan shift through the lane's 6 chains and
the top's 34, flat timing and ``clk_core`` skew and insertion all pass.

Flat timing reads each level's hand-off constraints since commit d41cd55.
Read on run top-full-fifth's layout that way, the lane buses' setup from top
to partition was +0.737 ns instead of -0.408 ns, every other figure
unchanged, so the check still failed there with 3 of 16 checks negative
(setup -0.184 ns at the top, hold -0.008 ns from partition to top in both
modes): the source constraints evaluated flat had counted ``clk_lane``'s
budgets from the partitions' registers, about 2.1 ns after its port, where
sign-off of the top alone counts them from the port. That difference of
reference is listed among the known weaknesses.

Pictures: ``top_full_sixth_units.png`` and ``lane_top_full_sixth_units.png``
(each level placed, cells by unit), ``top_full_sixth_final.png`` (the
routed top by layer).

Stage times at eight threads: lane synthesis to views about 35 minutes
(routing 12, finish 6, ECO 5); top synthesis to routing about 65 minutes
(routing 53), finish and ECO 76 minutes, views about 14; own checks about
5 minutes; the lane's sign-off 7 minutes; the top's 63 minutes (DRC 34).

Decisions: the weak-driver buffers, the hold margin on the partitions'
outputs and the three rounds stay. The pending rows of the top's slack and
electrical checks and of flat timing are gone; what stays open is in
``signoff/pending``.

Drop at the power-virus load (``make ir-maps-top`` on this run's sign-off,
maps ``ir_top_full_sixth_VDD.png`` and ``ir_top_full_sixth_VSS.png``): worst
0.7266% (8.72 mV) on VDD and 0.700% on VSS, both at lane 2; with the
partition's own drop added, lane 0's macros 0.693% and lane 3's 0.713%
(VDD); at the top's own spots the merge 0.679%, the parser 0.635% and the
clock root 0.590% (VDD). The grid is that of run top-full-fifth.
