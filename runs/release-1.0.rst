Release 1.0: one clean make signoff at the release commit
=========================================================

One ``make signoff`` at eight threads (``THREADS = 8``, the Makefile's
default) in a clean clone of commit 3caa993, the release commit, with an
empty build folder, started at 13:00:54 and ended at 17:02:53 (4 hours
2 minutes), uninterrupted and with nothing pulled into the clone. It built
both levels from synthesis, their hand-off views and the eight own checks,
and signed off the lane and then the top, each with ``signoff run -j 8
--record``. ``make`` ended with status 0.

The flow at 3caa993 is that of commit d41cd55, which run top-full-sixth
built: the commits between the two change run records, documents and
``signoff/pending`` alone (``git diff d41cd55 3caa993`` touches nothing
under ``flow/``, ``mk/``, ``constraints/``, ``rtl/`` or the Makefile). The
locked limits were not compared in the clone (``lock`` is not applicable
there: no lock folder stands beside a clone outside the project's
workplace); ``signoff run --only lock`` on both levels in the workplace at
commit 25d6e83, whose limits files are those of 3caa993, passed.

Results
-------

======================================= ======================================================
check                                   this run
======================================= ======================================================
``dptrg_lane`` sign-off                 SIGNOFF PASS, 29 checks passed; not applicable: lock,
                                        frozen, rebuilt, levels, record. Setup +0.356 ns, hold
                                        +0.026 ns, 23.01 mW, drop 0.124% (1.48 mV, VDD)
``dptrg_top`` sign-off                  SIGNOFF PASS, 30 checks passed; not applicable: lock,
                                        frozen, rebuilt, record
top setup, slow corner                  +0.053 ns, ``u_top_regs.part_select[2]`` to
                                        ``u_top_regs.read_stage_word[31]`` (the register
                                        read-back)
top hold, every corner                  +0.036 ns at the fast corner, into the high capture
                                        macro's data pin ``A_DIN[26]``; +0.051 ns in shift
top slew, capacitance, fanout           none over; worst capacitance 288.8 fF of 300 fF
                                        (functional) and 599.2 fF of 600 fF on ``input1819``
                                        (shift mode, the same as run top-full-sixth)
top clocks                              ``clk_core`` port skew 0.214 ns (limit 0.5 ns), clock
                                        slew 135.4 ps (limit 150 ps)
top routing, antennas, DRC, LVS         pass; DRC took 34 minutes
top drop                                0.7267% (8.72 mV) VDD and 0.700% (8.40 mV) VSS, both
                                        at lane 2
top power                               136.23 mW at the power-virus workload, the four
                                        partitions included
top size                                40,430 placed cells (sign-off's count, partitions and
                                        SRAMs left out), cell area 732,326 um2, wire 3.70 m
mutants, coverage                       lane 29 of 30 and 20 of 20, lines 99.2%, branches
                                        99.0%; top 29 of 30 and 20 of 20, lines 98.3%,
                                        branches 98.0%
======================================= ======================================================

Own checks, all PASS (``build/own_checks.txt``): deskew latency (7 cycles
at rotations 0 to 3 on every lane), the four-state reset check, the
floorplan and scan checks of both levels (top placed utilization 52.5%,
centre region 55.9%; lane 55.0%), scan shift through the lane's 6 chains
and the top's 34, flat timing (0 of 16 checks negative: setup +0.053 ns at
the top, +1.072 ns from top to partition, +2.814 ns from partition to top,
+0.367 ns inside a partition; hold +0.029 ns from partition to top and
+0.029 ns inside a partition at the fast corner), and ``clk_core``
insertion and skew (4.355 ns and 0.647 ns at the slow corner, 1.917 ns and
0.360 ns at the fast one; limits 5.1 and 0.7 ns).

Drop at named spots (``make ir-maps-top`` on this run's sign-off, maps
``ir_release_1_0_VDD.png`` and ``ir_release_1_0_VSS.png``), VDD, with the
partition's own drop added where the spot is inside a partition: lane 0's
macros 0.693%, lane 3's 0.713%, the merge 0.679%, the parser 0.635%, the
clock root 0.590%.

Against run top-full-sixth
--------------------------

The lane repeats run top-full-sixth byte for byte: its final database,
DEF, netlist, LEF and three Liberty views are identical, and its GDS is
identical apart from the dates in its headers. Its sign-off figures are
the same.

The top's netlist, floorplan, grid, placement and routing-stage databases
are identical too. Its global-route and tree databases differ from that
run's (16 to 24 bytes longer, 15 to 18 million bytes differing by
position; what the extra bytes hold was not read), while the DEF written from the global-route database is
identical, every slack and overflow line of those stages' logs is the
same, and the routing stage's database is identical again. The
top diverges in the ECO stage: the first round's incremental detailed
route of the 749 touched nets assigned 33,422 vertical and 34,097
horizontal wires to tracks where run top-full-sixth assigned 33,406 and
34,090, with every line of the log before it the same. From there the
rounds differ a little:

============================================ ======================= =======================
step (flow's extraction)                     run top-full-sixth      this run
============================================ ======================= =======================
after round 1                                -1.063 ns, hold +0.035  -1.056 ns, hold +0.035
round 2                                      1 driver resized, 1     no driver resized, 1
                                             buffer; 8 weak drivers  buffer; 8 weak drivers
                                             buffered; 140 resized   buffered; 141 resized
after round 2                                +0.030 ns, hold +0.034  +0.018 ns, hold +0.037
round 3                                      65 cells resized        70 cells resized
after round 3                                +0.049 ns, hold +0.034  +0.053 ns, hold +0.036
whole ECO stage                              74 minutes              61 minutes
============================================ ======================= =======================

and sign-off reads +0.053 ns of setup (+0.049 ns in run top-full-sixth),
hold +0.036 ns (+0.034 ns), skew across levels 0.647 ns (0.642 ns). So the
flow does not repeat the top exactly at a fixed thread count: the detailed
router's track assignment in the ECO reroute varied between two runs on
the same inputs. The cause inside the router was not traced. It is listed
among the known weaknesses.

Stage times at eight threads: the lane's stages about 26 minutes, to its
views about 35; the top's synthesis to routing about 65 minutes (routing
55), finish 1, ECO 61, views about 14; the own checks about 6 minutes; the
lane's sign-off 6 and the top's 63 (DRC 34). The summed resident memory
of the run's processes, sampled every 30 s from 14:33 on (the top's
routing stage and later), peaked at 15.3 GB during the top's sign-off.

Pictures: ``release_1_0_final.png`` (the routed top by layer),
``release_1_0_units.png`` and ``lane_release_1_0_units.png`` (each level
placed, cells by unit), ``ir_release_1_0_VDD.png`` and
``ir_release_1_0_VSS.png`` (the top's drop maps).

Report excerpts
---------------

Excerpts of this run's reports are in ``excerpts/release-1.0/``,
generated by ``sh flow/excerpt.sh build release-1.0`` (which ``make
records RUN=release-1.0`` runs) from the run's build folder and the
figures of ``make ir-maps-lane`` and ``make ir-maps-top``. The first line
of each file names its reports. The top's global route after the trees
logs its overflow as a total only, so no report of this run gives it by
layer, and the excerpt says so.

============================ ==================================================
file                         lines of
============================ ==================================================
``lane_signoff_timing.txt``  the worst setup and hold path of each mode and
                             corner by the lane's sign-off (its slack check),
                             and the worst path of each path group in each
                             corner's setup and hold reports
``top_signoff_timing.txt``   the same for the top
``top_tree_congestion.txt``  the top's global route after the trees: overflow
                             1,904, the ten fullest gcells of the congestion
                             map, wire length by layer
``top_drop.txt``             the top's IR check and the drop map's figures at
                             lane 0's and lane 3's macros (also with the
                             partition's own drop added), the merge, the parser
                             and the clock root
``lane_drop.txt``            the partition's own drop: its IR check and the drop
                             map's figures at its deskew macros
============================ ==================================================

The other files hold the key lines of each stage of each level, from
``lane_synth.txt`` to ``top_finish.txt`` (synthesis, floorplan, placement,
global route, floorplan check, clock tree, routing, and the finish stage
with its ECO rounds).

Release bar
-----------

Each level of this run's build was signed off once more with the release
bar, ``signoff run signoff/dptrg_lane.toml --release`` and the same for the
top, in the clean clone of 3caa993 at eight threads (on 2026-12-27, with
``--out`` folders of their own, the build itself unchanged):

======== ================================ =============================
level    verdict                          not applicable
======== ================================ =============================
lane     SIGNOFF PASS, 30 checks passed   lock, frozen, rebuilt, levels
top      SIGNOFF PASS, 31 checks passed   lock, frozen, rebuilt
======== ================================ =============================

The bar adds no failing check. Its DRC notes, at both levels, that the
kit's extra rules were not run (a release of over 10,000 cells) and that
density was not checked, as in the run's own sign-off. The lock is not
compared in the clone; ``signoff run --only lock`` in the workplace passed
on both levels (above).
