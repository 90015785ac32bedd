Fifth full pass: the top's ECO round with clock balancing, repairs and a second round
=====================================================================================

A pass at eight threads on a build folder that held run top-full-fourth's
cached stages. Commit 065e288 had changed flow/load.tcl, an input of every
stage after synthesis, so both levels were built again from their
floorplans (the synthesis results were kept, their inputs unchanged): the
lane at commit 0cd42e6 and the top through its routing stage at that
commit, then the top's finish stage and ECO rounds at commit aa32366, and
the final extraction again at commit 9e1acda (below). The lane's finish and
ECO stages ran again at aa32366 (its ECO round is unchanged by that commit),
and its views came out with the same content. The two sign-off runs and
the own checks were run by hand, with the commands of ``make signoff``,
so that they ended within the session.

Deviations, each written down here:

- The first make was started twice by mistake in the same folder, and the
  two began the lane's placement together; both were stopped, the lane's
  floorplan, grid and placement databases deleted, and the build restarted
  from the lane's floorplan.
- A later make for the top's ECO began the top's floorplan, grid and
  placement again, for a reason not found (two makes were running, one on
  the lane). It was stopped in the placement, before that stage wrote its
  database; the floorplan and grid databases it had written were
  byte-identical to run top-full-fourth's and got their earlier dates
  back. The top's placement log in that folder is the stopped run's, and
  its times file holds two lines of it.
- The top's finish stage and ECO rounds were then run with the stage
  commands and the top's settings by hand, outside make.
- The ECO round's second extraction in one session scaled the slow corner
  by 1.12/0.88 instead of 1.12 (OpenRCX takes each ``adjust_rc`` factor
  relative to the last one in the session; setup read -0.647 ns). Commit
  9e1acda resets the factor before a later round's extraction, which
  happens after the round's database is written, so the database is that of
  the committed flow. The final extraction was made again on that database
  in a session of its own, as the committed flow makes it; its figures are
  the ones below. The finish stage's stamps of both levels were rewritten
  for that commit and given their earlier dates back, since the change
  touches only a top's later round.

Lane
----

Its final database, DEF, netlist, LEF and Liberty views are byte-identical
to run top-full-fourth's, which are those of run lane-routed-ninth. Its
sign-off run gave SIGNOFF PASS, 30 checks passed (lock included; setup
+0.356 ns, hold +0.026 ns, power 23.01 mW).

Top
---

Placement, trees and routing gave the figures of run top-full-fourth
(every stage's slack line the same; the routing stage's extraction the
same apart from its date). The ECO round:

============================================ =======================================
step (flow's extraction; setup at the slow   this run
corner, hold at the fast one)
============================================ =======================================
finished, before the round                   -1.476 ns, hold -0.030 ns
partition pins (target 2.820 ns)             2.761/2.652/2.775/2.780 ns to
                                             2.820/2.816/2.820/2.817 ns, 8 swaps
clock gates (free registers' median 4.143    3 delay buffers out (two at
ns, latest 4.422 ns, late arrivals)          ``u_previous_gate``, latest 4.725 to
                                             4.430 ns), 3 in
``repair_design``, scan inputs lifted        21 buffers in 48 nets, 9 resized
extracted slew and capacitance               13 drivers resized, 13 buffers
hold repair                                  38 buffers
resizing, setup before the reroute           190 cells, +0.106 ns
after round 1 (703 nets rerouted; router     -1.013 ns, hold +0.028 ns
violations 11,956 to 0; antenna rounds 15,
1, then none)
round 2: extracted repair, hold, resizing    1 buffer, 2 hold buffers, 135 cells;
                                             +0.101 ns before the reroute
after round 2 (341 nets rerouted; 10,406     -0.184 ns, hold +0.037 ns
to 0; antenna rounds 12, then none)
whole ECO stage                              46 minutes
============================================ =======================================

Sign-off of the top (``signoff run``, with the lane's run of this build
beside it): SIGNOFF OPEN, 29 checks passed; open: slack and electrical,
each on its pending row; not applicable: frozen, rebuilt, record. Own checks (``make`` targets as
``make signoff`` runs them): deskew latency, four-state reset, both
floorplan checks, scan through the lane's 6 chains and the top's 34 pass;
``clk_core`` skew across levels passes, flat timing fails.

================================== ======================================= =======================================
check                              run top-full-fourth                     this run
================================== ======================================= =======================================
setup, slow corner                 -0.321 ns, 6 of 11,758 endpoints        -0.184 ns, 1 of 11,758 endpoints
                                   (TNS -1.47 ns)                          (TNS -0.18 ns)
hold, every corner                 -0.029 ns fast, -0.016 ns slow,         met: +0.037 ns fast, +0.191 ns slow,
                                   -0.020 ns typical                       +0.097 ns typical
slew                               33 pins, up to 3.546 ns                 11 pins at the slow corner (both modes),
                                                                           up to 2.765 ns, all on the ``scan_mode``
                                                                           port's own net
capacitance                        7 pins (17 in shift mode)               met
other checks                       routing, antennas, DRC, LVS, IR,        routing, antennas, DRC (32 minutes),
                                   clocks pass                             LVS, IR (0.7265%, 8.72 mV, VDD at
                                                                           lane 2), clocks (clock-pin slew
                                                                           142.4 ps) pass; power 136.19 mW,
                                                                           40,366 placed cells
``clk_core`` skew across levels    **0.869 ns**: top 3.698 to 4.512 ns,    0.649 ns: top 3.701 to 4.350 ns,
(slow corner)                      partitions 3.644 to 4.321 ns            partitions 3.715 to 4.340 ns; 0.362 ns
                                                                           at the fast corner
``clk_core`` insertion delay       4.512 ns                                4.350 ns
flat timing                        5 of 16 checks negative                 4 of 16: setup -0.184 ns at the top and
                                                                           -0.408 ns top to partition (clk_lane);
                                                                           hold -0.008 ns partition to top (fast,
                                                                           both modes)
================================== ======================================= =======================================

The setup miss is the register read-back: ``u_top_regs.part_select[2]`` to
``read_stage_word[1]``. Its capture register takes its clock 0.65 ns
before the launch register with on-chip variation (another branch of the
4.3 ns tree), and the path runs through four weak repair buffers
(``sg13g2_buf_1`` and ``sg13g2_buf_2``) and an ``sg13g2_a221oi_1`` into
85 fF; the second round's resizing saw +0.101 ns before its reroute. The
``sg13g2_o21ai_1`` path of run top-full-fourth is mended (its net now has a
buffer). The slew misses are the loads of the ``scan_mode`` input port's
own net (37 loads, 0.82 pF of wire across the strip), among them the two
buffers that the round put before lanes 2 and 3's ``scan_mode`` pins: the
repair on the extraction's report skips nets that a port drives. A third
round with a buffer beside such a port, tried on this database in a build
folder of its own at four threads, took setup to -0.126 ns; it was not
signed off and is not in the flow.

The flat timing's top-to-partition miss (-0.408 ns) has the cause traced in
run top-full-fourth (the lane buses' input budgets count from the clock port
at the top alone). The partition-to-top hold miss fell from -0.028 to
-0.008 ns, the partitions' pins now being 40 ps later.

Decisions: the ECO round's clock balancing, repairs and second round stay
(setup -0.321 to -0.184 ns on one endpoint, hold met, skew across levels
met). What is left is in signoff/pending.
