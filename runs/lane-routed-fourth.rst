Lane, slow-corner estimates scaled (trial)
==========================================

The lane of run lane-full-first built again from its floorplan with
``ESTIMATE_CAP_SCALE = 1.40`` (the slow corner's wire capacitance estimates
scaled by 1.4, flow/load.tcl), at four threads in a build folder of its own,
RTL 66e64d5 and the flow of commit d43044b otherwise. The scale comes from
run lane-full-first: nets that the global route estimated above 0.05 pF had
1.37 to 1.44 times that capacitance once extracted and scaled as sign-off
scales the slow corner.

========== ========================== ========================== ==============================================
stage      setup slow, core / lane    hold fast, core / lane     against lane-full-first
========== ========================== ========================== ==============================================
place      +0.260 / +1.226 ns         ideal clocks               +0.619 / +1.545 ns
groute     +0.125 / +0.436 ns         ideal clocks               +0.318 / +1.157 ns; before repair +0.033 ns on
                                                                 ``clk_lane`` (+0.537 ns): the band crossings show
cts        -0.116 / +1.203 ns         +0.029 / +0.030 ns         +0.155 / +0.917 ns
route      +0.154 / +1.546 ns         +0.037 / -0.168 ns         -1.101 / -2.047 ns, 5 router violations (2)
finish     -0.422 / +1.550 ns         +0.075 / +0.045 ns         +0.037 / -1.490 ns
========== ========================== ========================== ==============================================

Routed, the lane met setup at both clocks on the flow's extraction for the
first time: the repair at global route now saw the descrambler's nets across
the macro band and buffered them. The finish stage's repair on extracted
parasitics then lost it on ``clk_core`` (-0.422 ns, u_read.read_data[2] to
u_read.rd_hits[28], through a repair buffer of size 1 whose rerouted net
detours to 0.29 pF), and its antenna round stopped with GRT-0232 (the
repair's own incremental global route refuses a congested design). A script
change tried here, which took the new diode out again and routed the touched
nets by their guides, left one net open.

Sign-off on it (``signoff run signoff/dptrg_lane.toml -j 8``, not recorded)::

    slack       setup -0.422 ns on 4 of 3,611 endpoints (-1.490 ns on 3)
    electrical  slew 4 pins at the slow corner, the worst an SRAM enable pin
                at 1.014 ns against its 0.595 ns (48 pins up to 4.80 ns);
                capacitance 6 pins up to 360 fF (15 up to 433 fF)
    clocks      FAIL: clock-pin slew 286.7 ps at the typical corner on 4 pins
    antenna     FAIL: one net at ratio 209 against 200
    parasitics  FAIL, lvs and routing OPEN: net descrambled[28] open, and a
                Metal5 short of another net to VDD under the SRAM straps
    all others pass as in lane-full-first

More checks fail than on run lane-full-first, so this lane is not the hand-off:
the scale stays at 1.00 in the Makefile and the antenna script change was not
kept. What it shows is that scaled estimates close the lane's band crossings
before routing, and that the finish stage's repair, which reroutes what it
touches, is what to change next (a hold-only finish, or repair with larger
buffers at the drivers of the crossing nets).

