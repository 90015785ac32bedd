Fourth full pass: tie cells, far groups, gated branches, scaled estimates at routing, partition clocks in the ECO
==================================================================================================================

A ``make signoff`` at eight threads in a clean clone with an empty build
folder, started at commit 39b0820. The lane was built at that commit. The
tree stage's clock gate buffers of that commit have names with spaces,
which stop the routing stage's extraction (found in run top-trial-gates),
so the make was stopped in the top's global route after the trees, the
clone moved to commit
51974e8, which fixes only those names, and ``make signoff`` went on from
the cached stages: the lane's whole build and the top's synthesis,
floorplan, grid, placement and first global route were kept, since their
inputs had not changed, and the top was built again from its tree stage
on. Once the views were written, the make was stopped at its own checks
and the two sign-off runs and the own checks were run by hand with the
same commands, the lane's sign-off beside the own checks and the top's
after the lane's had ended, so that all ended within the session.

While the own checks ran, the top's floorplan check asked for the lane and
wrote the top's ``ROUTE_CAP_SCALE`` (1.40) into the lane's routing-stage
stamp, which started the lane's routing stage again. It was stopped before
it wrote anything but its log and its global-route timing report; the stamp got its content back (that of the
lane's build, with the setting empty) and its date, the lane's routed
database was untouched, and commit 89bf710 sets the lane's
``ROUTE_CAP_SCALE`` empty so that this cannot recur. The own checks after
that one ran with that commit's Makefile change. The lane's routing-stage
log in that build is the stopped run's.

Lane
----

The lane came out of its build as in run lane-routed-ninth: its final
database, DEF and netlist are byte-identical, and its GDS holds the same
layout by KLayout's layout comparison (the files differ only outside the
layout). Its sign-off run gave SIGNOFF PASS, 29 checks passed (setup
+0.356 ns, hold +0.026 ns, power 23.01 mW); the lock check was not
applicable, since that clone has no locked limits beside it.

Top
---

============================================ ===================== =====================
figure (clk_core; setup at the slow corner,  run top-full-third    this run
hold at the fast one; stage logs)
============================================ ===================== =====================
tie cells moved beside their loads           n/a                   97
placed setup                                 +0.286 ns             +0.286 ns
global route, after repair                   -0.693 ns             +0.103 ns
tree stage: far groups, gates delayed        n/a                   30 groups; 45 gates,
                                                                   56 buffers
tree stage, after repair                     -1.805 ns, hold       +0.036 ns, hold
                                             +0.030 ns             +0.030 ns
overflow after the trees                     1,977                 1,904
global route after the trees, repaired       -0.748 ns             +0.069 ns
routing stage: overflow, setup before repair 2,049, -6.370 ns      1,500, -7.910 ns
after its repair                             -0.438 ns (unscaled   -1.731 ns (scaled by
                                             estimates)            1.40)
router violations after the first round      24,099, none after    23,179, none after
                                             the 8th               the 9th
antenna nets found before each round         274, 9, 2             250, 7, 1; none after
extracted after routing                      -1.606 ns, hold       -1.476 ns, hold
                                             -0.038 ns             -0.030 ns
ECO: partition pin balanced                  n/a                   lane 1, 2.652 to
                                                                   2.757 ns (latest
                                                                   2.780 ns)
ECO: cells resized, setup before reroute     n/a (no ECO)          191, +0.058 ns
after the ECO (flow's extraction)            n/a                   -0.321 ns, hold
                                                                   -0.029 ns
stage times (s): tree, route, finish, ECO    126, 2877, 67, 0      146, 3124, 65, 2184
============================================ ===================== =====================

Sign-off of the top (``signoff run``, with the lane's run of this build
beside it): SIGNOFF FAIL, 27 checks passed; failed: clocks (only its
pending row for clock-pin slew, which no longer matches anything); open:
slack, electrical; not applicable: lock, frozen, rebuilt, record. Power
136.11 mW with the partitions, 40,234 placed cells without fill, IR
0.7262% (8.71 mV, VDD, at lane 2); with the partition's own drop added,
lane 0's macros 0.693% and lane 3's 0.712%, and the merge 0.693%, the
parser 0.634% and the clock root 0.590% of the top's own (``make
ir-maps-top``, maps in runs/). The grid did not change.

================================== ======================================= =======================================
check                              run top-full-third                      this run
================================== ======================================= =======================================
setup, slow corner                 -1.606 ns, 306 of 11,757 endpoints      -0.321 ns, 6 of 11,758 endpoints,
                                   (TNS -213.9 ns)                         TNS -1.47 ns
hold, fast corner                  -0.038 ns, 2 endpoints                  -0.029 ns, 14 endpoints (also -0.016 ns
                                                                           slow, -0.020 ns typical)
slew, slow corner (functional)     39 pins, up to 8.23 ns                  33 pins, up to 3.546 ns
capacitance, slow corner           17 pins, up to 769 fF                   7 pins (functional), up to 382.7 fF;
                                                                           17 in shift mode, up to 767.7 fF
clock-pin slew, typical corner     239.17 ps on 9 pins                     met (the pending row no longer
                                                                           matches, which fails the clocks check)
routing, antennas, LVS, IR         pass                                    pass
DRC                                pass                                    pass (33 minutes)
================================== ======================================= =======================================

The worst setup path runs from the merge's rotation register through an
``sg13g2_o21ai_1`` that drives 220 fF with 3.31 ns of slew
(``u_core.u_merge.rotation[7]`` to ``condition_hits[58]``). The library
has no larger ``o21ai``, so the ECO round, which only resizes, leaves it;
the next paths are the register read-back, whose launch and capture
registers sit on different branches of the 4 ns tree. Hold misses at the
high capture macro's data pins (``u_capture.macro_write_data[98]`` to
``A_DIN[34]``). The slew misses are on the scan-out gates' long inputs and
their antenna diodes, the capacitance misses on the AUX log's read data
registers, which drive the read-back 2 mm west.

Own checks (``make`` targets as ``make signoff`` runs them):

================================== ======================================= =======================================
check                              run top-full-third                      this run
================================== ======================================= =======================================
deskew latency, four-state reset   pass                                    pass (7 cycles)
floorplan checks                   lane pass, top not run                  pass, both levels
scan shift                         34 chains pass                          6 lane chains and 34 top chains pass
``clk_core`` insertion delay       4.331 ns                                4.512 ns (limit 5.1 ns)
``clk_core`` skew across levels    0.771 ns: top 3.574 to 4.216 ns,        **0.869 ns**: top 3.698 to 4.512 ns,
(slow corner)                      partitions 3.560 to 4.331 ns            partitions 3.644 to 4.321 ns
flat timing                        3 of 16 checks negative                 5 of 16: setup -0.321 ns at the top and
                                                                           -0.421 ns top to partition (clk_lane);
                                                                           hold -0.029 ns at the top and -0.028 ns
                                                                           partition to top (fast, both modes),
                                                                           -0.016 ns at the top (slow)
================================== ======================================= =======================================

The partitions' first registers now lie within 63 ps of one another
(157 ps before), but the top's own spread grew from 0.642 to 0.815 ns: the
merge's previous-symbol registers (312 behind ``u_previous_gate``), whose
gate took two delay buffers on placement estimates, reach their clock at
up to 4.512 ns once routed, so the skew across levels got worse. The new
hold miss from partition to top (``u_lane3/u_read.rd_hits[5]`` to
``u_core.u_merge.hits_q[101]``) follows from the partitions' pins now
arriving later than before.

Cause of the flat timing's top-to-partition miss, traced this session: the
lane buses' input budgets count from the clock's mean arrival at its
registers. At the top alone clk_lane reaches no register (the partitions
are left out as macros), so the budgets count from the clock port, and
the partition's view asks for 0.32 ns of hold at its pins at the fast
corner: the top's hold repair put up to four delay cells (2.8 ns at the
slow corner on ``lane2_sym[18]``) on each lane input. In the flat netlist
the same budgets count from the partitions' registers, about 2.1 ns later
at the slow corner, where those cells make the setup miss (``lane2_sym[18]`` to ``u_lane2/u_align.sym_in[18]``).

Decisions: the tree-stage and placement changes stay (setup -1.606 to
-0.321 ns, 306 to 6 endpoints, clock-pin slew met), and so do the scaled
estimates at routing and the partition pin balancing. The gate balancing
needs the gates' extracted arrivals, not placement estimates, and a limit
on the late side; the lane inputs' budgets at the top need the partitions'
clock insertion. Both stay open, with the o21ai path, hold at the capture
macro and the electrical items (signoff/pending).
