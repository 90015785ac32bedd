Lane, scaled estimates with repair on extracted parasitics
==========================================================

The lane partition built by ``make THREADS=8 lane-views`` in a clean clone,
RTL 66e64d5, with the slow corner's wire capacitance estimates scaled by
1.40 (commit 4634423), scan input port buffers (commit bf96f13) and
clock-tree buffers for registers far from their branch buffer (commit
adaca3d). The finish stage ran first as a hold-only repair (commit adaca3d),
then again from the same routed database with the full repair on extracted
parasitics (commit 214e61b), which is the Makefile's setting from then on.
Sign-off of the second, with the pending list of commit 7e715f7::

    signoff run -j 8 signoff/dptrg_lane.toml --record

Flow figures (setup at the slow corner, hold at the fast corner, both
clocks, core / lane):

========== ======= ========================== ========================== =====================================
stage      time    setup, core / lane          hold, core / lane          other
========== ======= ========================== ========================== =====================================
place      40 s    +0.524 / +1.280 ns         ideal clocks
groute     74 s    +0.101 / +0.551 ns         ideal clocks               overflow 63; before repair -0.554 / -0.060 ns
cts        29 s    +0.104 / +0.719 ns         +0.030 / +0.035 ns         5 far registers buffered in 5 groups
route      806 s   -0.746 / +0.386 ns         +0.035 / -0.121 ns         overflow 17; +0.019 / +0.062 ns at its
                                                                         global route after repair
finish     430 s   -0.764 / +0.371 ns         +0.040 / -0.056 ns         hold-only repair (not kept)
finish     261 s   +0.198 / +0.391 ns         +0.059 / +0.055 ns         full repair, 269 nets touched, no
                                                                         router violation left
========== ======= ========================== ========================== =====================================

Sign-off of the hold-only finish (not recorded): setup -0.764 ns on one
endpoint (``u_read.read_data[4]`` to ``u_read.rd_hits[4]``, through four
``sg13g2_buf_1`` placement buffers, one driving 0.27 pF with 1.69 ns of
slew), hold -0.056 ns on one scan path, slew on 16 pins and capacitance on
9; routing and LVS clean.

Sign-off of the full repair, the hand-off:

::

    SIGNOFF OPEN dptrg_lane (not signed off): 29 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, record

    PASS  lock, size, placement, structure, antenna, grid, crossings, equiv,
          design, parasitics, corners, slack (39 of 39), clocks (16 of 16),
          constrained, macros, exceptions, sdc, routing, lvs, bench,
          coverage, power (22.99 mW), rtl, ir, gatesim, drc, mutants, goals,
          faults
    OPEN  electrical: slew on 21 pins at the slow corner (worst
          u_deskew_hi.u_macro/B_BIST_ADDR[3], 1.097 ns against 0.595 ns),
          5 at the typical and 3 at the fast corner on the same pins;
          capacitance on 10 pins (fanout6120/X 411.9 fF against 300 fF)
    figures: setup_slack_ns 0.198, hold_slack_ns 0.055

Against run lane-full-first: setup met (it was -1.490 ns on 3 endpoints),
the Metal5 short to VDD under the macro straps gone (routing and LVS pass),
slew misses 21 pins against 48 and capacitance 10 against 15. What remains
open is electrical: the macros' address and BIST address pins, whose
Liberty limit is 0.595 ns at the slow corner, reach 1.097 ns (the BIST
address bit 3 of both macros and three address bits of the macro that faces
north), and registers or buffers that drive the nets across the macro band
load up to 412 fF against 300 fF.

A four-thread trial of the same settings without the two later flow changes
(scan input buffers, far registers) and with the hold-only finish had met
setup and hold at sign-off but kept one short to VDD and failed the clock
pin slew on 4 pins (287 ps at the typical corner on read data registers
hung 515 to 649 um from a branch buffer, which commit adaca3d answers). The
eight-thread build shows that the hold-only finish does not hold setup in
general, so the full repair stays.

The top of run top-full-second still uses the views of run lane-full-first;
no top has been laid out on this lane yet.

Pictures: ``lane_routed_fifth_place.png``, ``lane_routed_fifth_final.png``.
