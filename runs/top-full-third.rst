Top: third full pass, on the current flow and the signed-off lane
=================================================================

A clean clone built both levels with ``make signoff`` at eight threads, in
a build folder of its own. The build was started at commit 6a7bc6f and
stopped twice in the top's routing stage (run top-trial-route-cover); it
went on at commits 96e4730 and c92b71f, each time from the stages whose
inputs had not changed, so the lane and the top's stages up to tree_groute
are those of 6a7bc6f (their inputs are the same at c92b71f) and the top's
routing stage on is that of c92b71f. The last restart held the lane's
routed database with ``-o``, since its inputs were unchanged but its stamp
newer. RTL 66e64d5 throughout.

The lane came out byte-identical to run lane-routed-ninth (placed, clock
tree, routed and final databases and final DEF compare equal). Its
``signoff run --record`` at four jobs on this build's GDS: **SIGNOFF PASS**,
30 checks.

The make was stopped after the top's views, and the two sign-off runs
were started by hand side by side (the lane at four jobs, the top at
eight, each ``--record``), so that the top's run would end within the
session; the project's own checks were then run by their make targets.
Because the top's run started before the lane's had ended, its ``lvs``
check found no sign-off of the partition's GDS, and its power and IR
count the partitions only as their Liberty states.

Top stages (seconds at eight threads): synthesis 30, floorplan 2, grid 4,
placement 149, global route 150, clock trees 126, shift-mode hold 16,
tree_groute 185, routing 2,877, finish 67.

=========================================== ======================== ===========================
figure                                      run top-full-second      this run
=========================================== ======================== ===========================
overflow after the trees                    3,998                    1,977 (tree_groute)
routing stage: overflow, setup at its       3,998, n/a               2,049, -6.299 ns
global route
nets whose guides missed a pin, routed      n/a                      33,156
again
repair on that route                        none                     9 buffers for slew and
                                                                     capacitance, 8 hold
                                                                     buffers; -0.438 ns, hold
                                                                     +0.037 ns
router violations by round                  1,086 after 4 rounds     24,099, 5,507, 5,032, 196,
                                                                     14, 6, 6, 0
antenna rounds (nets found, diodes)         none                     274 (381), 9 (24), 2 (3)
signal wire                                 4.94 m                   3.75 m
extracted setup, slow corner (flow)         n/a                      -1.606 ns
=========================================== ======================== ===========================

Sign-off of the top (``signoff run --record``, eight jobs):

=========================== ============================ =================================
check                       run top-full-second          this run
=========================== ============================ =================================
verdict                     FAIL, 23 checks passing      FAIL, 23 checks passing; failed
                                                         only on stale pending rows
                                                         (routing, antenna, DRC) and on
                                                         levels (below); open on slack,
                                                         clocks, electrical and LVS
drc (the kit's deck)        113 markers on 7 rules       passes (the pending row is stale),
                                                         80 minutes
routing                     604 shorts, 148 spacing      passes (the pending row is stale)
antenna                     483 nets                     passes (the pending row is stale)
lvs                         57 shorts                    no short; open only on the
                                                         partition's inside, for the
                                                         order of the two runs (above)
setup, slow corner          -10.385 ns, 784 endpoints    -1.606 ns, 306 of 11,757 endpoints
                                                         (``part_select[0]`` to
                                                         ``read_stage_word[3]``)
hold, fast corner           -0.010 ns                    -0.038 ns, 2 endpoints at a capture
                                                         macro's data pins
slew, slow corner           274 pins, up to 18.21 ns     39 pins, up to 8.23 ns
                                                         (``place13706/A``)
capacitance, slow corner    116 pins, up to 2,412 fF     17 pins, up to 769 fF
                                                         (``place16561/X``, against 600)
clock-pin slew, typical     478.59 ps on 56 pins         239.17 ps on 9 of 5,498 pins
=========================== ============================ =================================

The worst setup path is the register read-back of runs
top-trial-route-repair and top-trial-signoff: ``part_select[0]`` through an
inverter, a ``sg13g2_buf_1`` and five AND-OR and NAND gates at up to
1.25 ns of slew into ``read_stage_word[3]``, with its capture clock at
3.54 ns against a launch at 4.21 ns (0.67 ns early, the top tree's own
spread).

Its ``--record`` wrote this run's figures to runs/signoff.csv; its power
figure there (43.66 mW) leaves the partitions out, for the order of the
two runs. Checks run again once the partition's run had ended
(``signoff run --only lvs,power,ir`` and ``--only levels``, each in its own
folder): **levels passes** (the partition's own run judged this GDS), **LVS
passes**, the
partition taken as clean from its own run (the pending row is stale);
power 135.7 mW at the typical corner on the workload, each partition with
the 23.01 mW of its own run; static IR drop, fed only at the ten TopMetal2
taps, **0.7245%** on VDD (8.69 mV, at lane 2) and 0.698% on VSS, against
0.96%. With ``make ir-maps-top`` on that run (maps
``ir_top_full_third_VDD.png`` and ``ir_top_full_third_VSS.png``, figures in
``excerpts/ir_top_full_third.txt``), the drop at each spot with the
partition's own drop added:

============================ ================== ==================
spot                         VDD                VSS
============================ ================== ==================
lane 0 deskew macros         8.293 mV, 0.691%   8.084 mV, 0.674%
lane 3 deskew macros         8.528 mV, 0.711%   8.190 mV, 0.683%
merge                        8.300 mV, 0.692%   7.598 mV, 0.633%
parser                       7.557 mV, 0.630%   7.385 mV, 0.615%
clock root                   7.057 mV, 0.588%   6.856 mV, 0.571%
============================ ================== ==================

At 1.25 times the workload's power, the drop scaling with the current,
the worst spot (0.711% at lane 3's macros) comes to about 0.889%, against
2%; sign-off's own limit at the workload is 0.96%. The top's grid is as in run
top-full-second, so there are no before-and-after maps of a grid change.

Own checks on this build:

======================== ============================================== ==========
check                    figure                                         verdict
======================== ============================================== ==========
clock skew across levels slow: 0.771 ns against 0.7 (top 3.574 to        FAIL
                         4.216 ns, partitions 3.560 to 4.331 ns);
                         fast: 0.418 ns
insertion delay          4.331 ns slow, 1.918 ns fast, against 5.1 ns   PASS
flat timing              functional, slow: -1.606 ns at the top,        FAIL
                         -0.548 ns from top to partition (clk_lane),
                         +0.367 ns inside a partition, +2.279 ns from
                         partition to top; functional, fast: hold
                         -0.038 ns at the top; shift mode passes at
                         both corners; 3 of 16 checks negative
scan shift, routed top   all 34 chains shift                            PASS
floorplan check (top)    not run on this build: its make target asked   not run
                         to rebuild the lane's routing stage, whose
                         stamp the restart had left newer than its
                         database, and was stopped
======================== ============================================== ==========

Pictures: ``top_full_third_units.png`` (placed, cells by unit),
``top_full_third_tree_congestion.png`` (congestion at the tree_groute
stage's global route) and ``top_full_third_final.png`` (routed, by layer).

ECO round on this top (flow figures)
------------------------------------

After the sign-off, the final database of this top was taken through the
ECO round of commit d1a9949 (``FINISH_ECO = sizing``, ``FINISH_REROUTE =
incremental``) at eight threads in a build folder of its own: 180 cells
sized up by the round's rules, setup repaired by sizing and pin swaps to
-0.339 ns on its own view (325 endpoints; 165 resized, 52 pin swaps), the
touched nets routed again to no router violation, one antenna round (11
nets), 18 minutes. Extracted: setup **-0.660 ns** (TNS -63.3 ns, from
-1.606 ns and -213.9 ns; worst path now from the merge's ``rotation[0]`` to
``condition_hits[75]``), hold -0.033 ns (from -0.038 ns). These are the
flow's own figures; no sign-off run was made on this result, and the next
full pass makes it as the top's finish stage.

