Top, second full build by ``make signoff``, with delayed partition clocks
=========================================================================

``make THREADS=8 signoff`` in a clean clone of commit 469ce67, whose flow
adds buffer chains at the partitions' ``clk_core`` pins at the top's clock
tree (``LANE_CORE_CLOCK_DELAY = 0.45``, commit 3744af4), RTL 66e64d5. The
lane came out byte for byte as in run lane-full-first (the same figures at
every stage), so the top was laid out on those views.

How the pass ran
----------------

Once both levels had their views, the own checks' ``make top-check`` began
to build the lane's clock tree and routing again: make gives a
prerequisite the target-specific settings of the target that needs it, so
the lane's clock-tree stamp took the top's ``LANE_CORE_CLOCK_DELAY`` and
changed. The make was stopped in the lane's routing; the lane's clock-tree
and scan-hold databases it had rebuilt were identical to the first ones
(compared byte for byte), and the first build's files were put back. The
clone then got the one Makefile line of commit 56b13ca (the lane's value set
empty), and nothing else was rebuilt. A dry run of the sign-off target
(``make -n``) then started the recipe, since it calls make; under the
dry-run flag the lane's sign-off ran with its fault check printing
commands only (that check failed for that reason), and the top's sign-off
was stopped in its DRC. The lane's sign-off of this pass is therefore not
counted: its layout is that of run lane-full-first, which has its own
recorded run. The own checks were then run one by one by the same make
targets as the sign-off target runs them, and the top's sign-off by the
Makefile's command (``signoff run -j 8 signoff/dptrg_top.toml --record``),
at the same time.

========== ======== ========================== ========================== =====================================
stage      time     setup slow, core / lane    hold fast, core / lane     other
========== ======== ========================== ========================== =====================================
place      189 s    +0.217 / +2.996 ns         ideal clocks               as in run top-full-first
groute     322 s    -1.508 / +2.978 ns         ideal clocks               overflow 1,732; -8.121 ns before repair
cts        181 s    -1.259 / +2.232 ns         +0.029 / +0.033 ns         1,422 hold buffers (1,650); 3 or 4 delay
                                                                          buffers a partition pin, arrivals
                                                                          2.299 to 2.374 ns (target 2.265 ns)
scan hold  22 s     shift +6.563 / +6.705 ns   shift +0.100 / +0.131 ns   1,360 hold buffers (1,646)
route      2118 s   -10.385 / +2.145 ns        -0.010 / +0.074 ns         overflow 3,998 (3,806); 48,984, 9,722,
                                                                          8,624 and 1,086 router violations in
                                                                          four rounds; -6.691 ns at its global
                                                                          route (-14.443 ns)
finish     130 s    no repair, views only
========== ======== ========================== ========================== =====================================

Figures in brackets are those of run top-full-first. Times are longer than
in that run, since other runs shared the machine.

Own checks (``build/own_checks.txt``)::

    check-latency PASS, check-xstate PASS, lane-check PASS, top-check PASS,
    check-scan-lane PASS, check-scan-top PASS, flat-timing FAIL,
    check-clock-skew FAIL

Clock skew across levels (``make check-clock-skew``): 0.703 ns at the slow
corner against 0.7 ns (1.212 ns in run top-full-first): the top's registers
at 3.243 to 3.923 ns and the partitions' at 3.288 to 3.946 ns, so the
partitions now arrive with the top's, and the skew is the spread of each
level's own tree (top 0.680 ns, partition 0.581 ns); 0.340 ns at the fast
corner; insertion 3.946 ns (slow) and 1.774 ns (fast), within 5.1 ns.

Flat timing across the hierarchy (``make flat-timing``), functional mode:
setup at the slow corner -10.385 ns at the top, -10.992 ns from top to
partition, -4.563 ns from partition to top (+2.371 ns before) and -1.490 ns
inside a partition (the views of run lane-full-first); hold at the fast
corner -0.010 ns at the top, +0.008 ns from partition to top (-0.040 ns
before), +0.042 ns inside. Shift mode meets setup and hold at both corners.
The partition clocks' delay closed the hold miss from the partitions into
the top and took the setup margin of those paths from +2.371 to -4.563 ns,
which the detoured routed wires into the merge no longer cover.

Drop maps (``make ir-maps-top``, ``ir_top_full_second_VDD.png`` and
``ir_top_full_second_VSS.png``):
0.759% at worst (9.10 mV at lane 2); lane 0's macros 0.721% and lane 3's
0.749% with the partition's own drop added, the merge 0.679%.

Sign-off, in full (``signoff run -j 8 signoff/dptrg_top.toml --record``,
the lock compared)::

    SIGNOFF FAIL dptrg_top (not signed off): 23 passed; failed: levels;
    open: routing, antenna, drc, lvs, slack, clocks, electrical

    PASS  lock, design, size, placement, structure, crossings, equiv, bench,
          grid, parasitics, corners, coverage (98.1% lines, 97.9% branches),
          macros, constrained, exceptions, sdc, power (148.3 mW), gatesim
          (24 of 24), ir (0.759%), mutants (27 of 30, control 19 of 20),
          rtl (3,800 s), goals, faults
    OPEN  slack: setup -10.385 ns at the slow corner
          (u_top_regs.gen_stage[2].gen_mask[0].mask[15] to
          u_top_regs.read_stage_word[15]), 784 of 11,755 endpoints;
          -3.720 ns typical, -0.156 ns fast; hold -0.025 ns (slow) and
          -0.010 ns (fast), one capture macro data pin each
    OPEN  electrical: slew on 274 pins (18.21 ns at most) and capacitance on
          116 (2,412 fF on that mask register's output) at the slow corner;
          16 scan_in ports without a buffer (scan_in[10], [11], [14], [15],
          [16] and 11 more, partition chain inputs)
    OPEN  clocks: clock pin slew 478.59 ps at the typical corner on 56 of
          5,498 pins (u_core.u_parser.saved_bytes[19])
    OPEN  antenna: 483 nets
    OPEN  routing: 604 shorts (724 Metal5 and 169 Metal4 short markers),
          1,068 router violations by sign-off's count
    OPEN  drc: 7 rules, 113 markers (M5.b 52, M4.b 29, M2.b 22, M4.e 6,
          TM1.b 2, M3.b 1, M5.e 1), 6,033 s
    OPEN  lvs: 57 shorts; the partition's inside is not shown clean
    FAIL  levels: the partition report beside it said FAIL (the lane
          sign-off spoiled by the dry run above)

Against run top-full-first: setup -15.831 to -10.385 ns, hold -0.060 to
-0.025 ns (slow) and -0.007 to -0.010 ns (fast), router violations 1,123 to
1,086, DRC 125 to 113 markers, antennas 525 to 483 nets, skew across levels
1.212 to 0.703 ns; clock pin slew rose from 325.75 to 478.59 ps. The flow
has since buffered the scan_in ports (commit bf96f13) and far registers on
the clock tree (commit adaca3d), neither yet in a top layout.

Placed instances: 40,328 at the top by sign-off's count, the four partitions
among them, and 13,306 in each partition, 93,548 in all; 11 SRAMs.
Picture: ``top_full_second_routed.png``; the congestion map
``top_full_second_congestion.png`` is that of this run's global-route stage.
