Lane, first full build by ``make signoff``
==========================================

``make THREADS=8 signoff`` in a clean clone of commit c2099ce: the lane from
synthesis to GDS and its views, then the top (run top-full-first), the
project's own checks, and sign-off in full on both levels, recorded. The
lane's inputs are those of commit d43044b too (that commit changes only the
top's floorplan script).

The lane came out the same as run lane-routed-third, figure for figure: the
flow repeats at a fixed thread count.

========== ======== ========================== ========================== =====================================
stage      time     setup slow, core / lane    hold fast, core / lane     other
========== ======== ========================== ========================== =====================================
place      35 s     +0.619 / +1.545 ns         ideal clocks
groute     46 s     +0.318 / +1.157 ns         ideal clocks               overflow 10
cts        20 s     +0.155 / +0.917 ns         +0.034 / +0.031 ns
route      1424 s   -1.101 / -2.047 ns         -0.052 / -0.020 ns         overflow 155 at the routing stage
finish     749 s    +0.037 / -1.490 ns         +0.051 / +0.029 ns         2 router violations left (one short)
========== ======== ========================== ========================== =====================================

Sign-off (``signoff run signoff/dptrg_lane.toml -j 8 --record``, 7 minutes)::

    SIGNOFF OPEN dptrg_lane (not signed off): 25 passed; open: routing, lvs,
    slack, electrical; not applicable: lock, frozen, rebuilt, levels, record

    OPEN  slack: setup -1.490 ns (u_decode.symbols[15] to
          u_descramble.descrambled[27]), 3 of 3,611 endpoints
    OPEN  electrical: slew 48 pins up to 4.80 ns at the slow corner, the
          SRAM address pins up to 0.80 ns at the typical one; capacitance 15
          pins up to 433 fF
    OPEN  routing, lvs: one Metal5 short of net5444 to VDD

The lock check is not applicable in that clone, since the locked limits are
not beside it; the limits files themselves are the committed copies.

Own checks (``build/own_checks.txt``): deskew latency, four-state reset check,
both floorplan and scan checks and the scan shift of both levels pass; flat
timing and the clock skew across levels fail (run top-full-first).

Cause of the lane's setup and slew misses
-----------------------------------------

The three failing endpoints and the 48 slow slew pins are nets from the
descrambler's XOR gates, south of the macro band (y = 151 to 154 um), to its
output registers, north of it (y = 510 um), beside the write data registers
of the macro that faces north. No vertical layer is free over the macros, so
the global and detailed routes both take the west channel: the guide of
``u_descramble.output_symbols[27]`` runs 570 um west on Metal5, 440 um up the
channel on Metal4 and back east, and the net extracts to 0.34 pF, driven by an
``sg13g2_xnor2_1``. The global route's own parasitics gave it 0.19 pF (slew
2.44 ns, slack +1.19 ns), so no repair before routing saw it. Over the
routed lane, nets estimated above 0.05 pF extracted 1.37 to 1.44 times their
estimate (sign-off's slow-corner scaling included), nets under 5 fF about
half. Run lane-routed-fourth scales the slow corner's estimates.
