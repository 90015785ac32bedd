Top, first full build by ``make signoff``
=========================================

The top of the ``make THREADS=8 signoff`` pass whose lane is run
lane-full-first: RTL of commit 66e64d5 (the merge's high-water bits
registered), the flow of commit d43044b, which keeps global placement out of
the margins round the partition row, with ``FINISH_REPAIR = none``. The
pass began in a clean clone of commit c2099ce; once the lane was built the
clone was moved on to d43044b and make was started again, and it redid the
top from its floorplan, the only stage whose inputs that commit changes. The
lane's views are those of run lane-full-first, so the top's layout, GDS and
sign-off all use one abstract.

The whole pass took 40 minutes for the lane and 152 minutes for the rest
(the top's flow, own checks and both sign-off runs), at eight threads.

========== ======== ========================== ========================== =====================================
stage      time     setup slow, core / lane    hold fast, core / lane     other
========== ======== ========================== ========================== =====================================
place      130 s    +0.217 / +2.996 ns         ideal clocks               two repair passes, no chained buffers
groute     241 s    -1.508 / +2.978 ns         ideal clocks               overflow 1,732 (3,035 in top-routed-second); -8.121 ns before repair
cts        125 s    -1.255 / +2.232 ns         +0.029 / +0.033 ns         1,650 hold buffers
scan hold  23 s     shift +6.563 / +6.705 ns   shift +0.100 / +0.131 ns   1,646 hold buffers
route      2218 s   -15.831 / +2.129 ns        -0.007 / +0.076 ns         overflow 3,806 (5,650); 48,937, 9,823, 8,803 and 1,123 router violations in four rounds
finish     102 s    no repair, views only
========== ======== ========================== ========================== =====================================

Placement
---------

The margin blockages (commit d43044b) came from the placed database of run
top-placed-third: 716 cells lay in the 20 um margins south, west and east of
the partitions, 314 of them the strip's own gates (the rest port buffers and
repair buffers), and the worst path of that run went from
``u_core.u_merge.stamp_q[1]`` down to the south margin at y = 7 um and back
to the strip, 0.94 ns in one buffer. With soft blockages over the margins
(global placement stays out, legalization may still use them), placement
met the trial bound with room: +0.217 ns on ``clk_core`` (-0.444 ns before
repair), +2.996 ns on ``clk_lane``, against -0.36 and -0.37 ns. A trial at
four threads gave the same figures. The floorplan check passes: utilization
52.8% by the plan's definition, centre region 52.2% (1,222 x 446 um), ten
chains of 548 to 550 flops. Picture: ``top_full_first_place.png``.

Global route and the clock tree
-------------------------------

The congestion map (``top_groute_congestion.png`` of commit b551b63, the same
to the pixel as ``top_full_second_congestion.png``) is hottest in the centre
and east of the strip and at the high capture macro's pin edge (up to 123% of
a gcell's capacity at x = 2,462 to 3,038 um, y = 1,267 to 1,296 um). After the
tree the strip holds 2,273 clock nets and 3,296 hold buffers more, and the
routing stage's global route overflowed 3,806 times; single nets detoured
far (a nand2 in the register read-back drives 1.47 pF there, -14.443 ns at
that global route). The top has no repair between that route and sign-off.

Sign-off, in full (``signoff run signoff/dptrg_top.toml -j 8 --record``)::

    SIGNOFF FAIL dptrg_top (not signed off): 21 passed; failed: macros; open:
    routing, antenna, drc, lvs, slack, clocks, electrical, levels

    PASS  design, size (27,802 cells), placement, structure, crossings, grid,
          equiv, bench, parasitics, corners, constrained, exceptions, sdc,
          coverage (98.1% lines, 97.9% branches), power (148.5 mW), gatesim
          (24 of 24), ir (0.759%, 9.11 mV at lane 2), mutants (27 of 30,
          control 19 of 20), rtl (3,791 s), goals, faults
    OPEN  slack: setup -15.831 ns at the slow corner (u_top_regs.part_select[6]
          to u_top_regs.read_stage_word[16]), 669 of 11,755 endpoints;
          -5.765 ns typical, -1.057 ns fast; hold -0.060 ns (slow, capture
          macro data pins) and -0.007 ns (fast, AUX log address pins)
    OPEN  electrical: slew 247 pins (17.98 ns at most) and capacitance 115
          pins at the slow corner; 16 scan_in ports without a buffer
    OPEN  clocks: clock-pin slew 325.75 ps at the typical corner on 49 pins
    OPEN  antenna: 525 nets
    OPEN  routing: 606 shorts (sign-off's count), 1,123 router violations
    OPEN  drc: 6 rules, 125 markers (M5.b 48, M4.b 31, M2.b 27, TM1.b 10,
          M4.e 6, M3.b 3), 5,222 s
    OPEN  lvs: 57 shorts; the partition's inside is not shown clean
    OPEN  levels: the partition's own run is OPEN
    FAIL  macros: the pending row for the changed partition LEF no longer
          fails (the top now uses one abstract throughout); the row was
          removed, and ``--only macros`` then passes 15 of 15

Against run top-routed-second: setup -18.255 to -15.831 ns, hold -0.966 to
-0.060 ns, overflow 5,650 to 3,806, router violations 1,567 to 1,123, DRC
222 to 125 markers, clock-pin slew 472 to 326 ps, LVS no longer finds top
wires on the partition's Metal4.

Own checks (``build/own_checks.txt``)::

    check-latency PASS, check-xstate PASS, lane-check PASS, top-check PASS,
    check-scan-lane PASS, check-scan-top PASS (all 34 chains),
    flat-timing FAIL, check-clock-skew FAIL

Clock skew across levels: 1.212 ns at the slow corner (top 3.222 to 3.890 ns,
partitions 2.678 to 3.385 ns), 0.520 ns at the fast corner, which passes;
insertion 3.890 ns. It was 2.270 ns in run top-routed-second. Flat timing:
setup -15.831 ns at the top, -2.367 ns from top to partition, -1.490 ns inside
a partition, +2.371 ns from partition to top; hold -0.060 ns at the top (slow)
and -0.040 ns from partition to top (fast).

Drop maps (``make ir-maps-top``, pictures ``ir_top_VDD.png`` and
``ir_top_VSS.png`` of commit b551b63, since replaced by later runs' maps):
0.759% at worst (lane 2); lane 0's macros 0.722% and lane 3's 0.750% with
the partition's own drop added, the merge 0.679%.

Placed instances: 40,835 at the top, the four partitions among them, and
13,306 in each partition, 94,055 in all; 11 SRAMs.
