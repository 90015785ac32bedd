Main's top routed with its guides cut into pieces (run rtl-cut-guides)
======================================================================

This run takes the top of run rtl-frozen-outline on from its tree stage,
in the same build: the lane, and the top up to its tree stage, are that
run's databases, whose inputs did not change. Commit 4b097c4 cuts every
route guide longer than seven gcells into pieces before each detailed
route of the top (flow/top_detailed.tcl), and ``make THREADS=12
top-views`` ran the top's routing, finish and ECO stages and wrote its
views. Sign-off of that top (commit 4b097c4) found the scan_mode port's
net over the slew limit, and commit 4d63bbe adds the finish stage's last
step, which chains buffers along such a net (flow/top_final_eco.tcl).
That step ran by hand on the ECO stage's database with the build's
settings, the recipe that a rebuild runs, and ``make THREADS=12
top-views`` then wrote the views again. Sign-off of the top of commit
4d63bbe is in the last section.

Routing
-------

The routing stage took 3,179 s at twelve threads, against more than 3.6
hours, unfinished, in run rtl-frozen-outline. Its global route and repair
repeat that run's figures (2,713 overflows, -1.452 ns, -0.991 ns after
repair). Before the first detailed route the stage cut 18,448 guides into
70,295 pieces. Detailed routing went from 29,065 violations after its
first round to none after its ninth, in 17 minutes 40 seconds. The
guides-tiles passes now take 2 to 5 s each, or 3 minutes where 68
violations stood, against 12 to 66 minutes before. The antenna checks
found 260 and 19 nets, and the two rounds' reroutes took 8 minutes 24
seconds and 15 minutes 26 seconds; the third check found none. On the
flow's extraction the routed top read **-0.393 ns setup** (the register
file's ``part_select[2]`` into ``read_stage_word[26]``, through a
sg13g2_o21ai_1 at 1.23 ns of slew) and -0.023 ns hold (capture macro data
pins).

ECO stage
---------

The finish stage took 105 s and the ECO stage 5,342 s. Setup and hold
(``clk_core``) on the flow's extraction after each round:

========= ====================== =================== ===================
round     estimate, resized      setup extracted     hold extracted
========= ====================== =================== ===================
1         +0.059 ns              +0.047 ns           +0.028 ns
2         +0.105 ns              +0.045 ns           +0.032 ns
3         +0.110 ns              **+0.008 ns**       +0.016 ns
========= ====================== =================== ===================

Round 1 sized two clock leaves up, moved 11 loads ahead of hold delay
cells, resized 4 drivers and added 12 buffers on the extracted slew and
capacitance, buffered 5 weak setup drivers and resized 248 cells; its
reroute touched 682 nets, and its antenna rounds found 15 nets and then
none. Rounds 2 and 3 resized 196 and 136 cells, and each logged
``Repair touched 0 routed nets``, though they resized cells; their
detailed routes rerouted the design from a first pass of 13,000 to
15,000 violations to none, and their antenna rounds ended with none.
After round 3 the worst setup endpoint was the merge's ``lock_taken``
into ``u_top_regs.gen_counter[0].value[29]`` (+0.01 ns).

Sign-off of the top after the ECO rounds
----------------------------------------

``signoff run -j 8 signoff/dptrg_top.toml --record`` in a clean clone of
commit 4b097c4 holding this build, stopped after its other checks had
ended, while its DRC was running (to give the CPUs to the next sign-off):

- passed: design, size, placement, antenna, structure, equiv, grid,
  crossings, bench, parasitics, corners, routing, coverage, exceptions,
  constrained, sdc, macros, power, gatesim, ir, mutants, rtl, goals.
  Setup +0.0076 ns at the slow corner in functional mode (the merge's
  ``lock_taken`` into ``gen_counter[0].value[29]``), hold +0.0157 ns at the
  fast corner; static IR drop under the power-virus load 3.80 mV (0.32%)
  on VDD and 3.77 mV (0.31%) on VSS, fed at the five points of the
  configuration's power sources.
- failed: electrical, slew in both modes, 23 pins over at the slow corner
  (worst ``_50155_/A`` and ``ANTENNA_409/A`` at 2.882 ns against
  2.507 ns) and 16 at the typical corner (2.539 ns), all on the scan_mode
  port's net ``eco1_port_net_923246``: a sg13g2_buf_16 beside the port at
  the strip's west end drives 56 pins over 3 mm, 41 of them antenna diodes.
- failed under the pending rows: ``dptrg_top:slack:setup/func/...``,
  ``dptrg_top:electrical:capacitance/MODE/...`` and
  ``dptrg_top:clocks:slew/MODE/...``, under which nothing fails any more.
- not run to their end: drc, lvs, record and the checks after them.

The slew chains
---------------

flow/top_final_eco.tcl on the ECO stage's database found one net over 90%
of the slew limit, the scan_mode port's, with loads up to 2,999 um from
its driver, and put four sg13g2_buf_8 in a chain along it. One routed net
lost its wires, the detailed route ended with no violation and the
antenna check found none. The flow's extraction then read +0.007 ns setup
and +0.016 ns hold, wire 4,347,137 um, design area 85% of the core.

Own checks
----------

In a clean clone of commit 4b097c4 holding the build after the ECO rounds
(``make THREADS=4`` for each): check-latency, check-xstate, lane-check,
top-check, check-scan-lane, check-scan-top and flat-timing passed (no
negative slack in 16 checks). check-clock-skew failed: ``clk_core`` skew
across levels 0.862 ns at the slow corner against 0.7 ns, from the capture
macro's ``A_CLK`` at 3.922 ns to ``u_lane2/u_read.read_data[63]`` at
4.783 ns; the partitions' own spread is 0.680 ns and the top's registers
and macros spread 0.744 ns. Insertion delay 4.783 ns against 5.1 ns; at
the fast corner the skew is 0.458 ns.

Lane
----

``signoff run -j 3 signoff/dptrg_lane.toml --record`` in a clean clone of
commit 4b097c4 holding the lane of this build: **SIGNOFF PASS**, 29
checks passed, not applicable: lock, frozen, rebuilt, levels and record
(its figures equal the lane's rows of ``signoff.csv``, which it left
unchanged).

The slew chains linked, and what was not run
--------------------------------------------

Commit 4d63bbe's chain hung all four buffers on the port buffer's net
(insert_buffer appends a number to a given name, so the next buffer's
input was not found), and sign-off of that top, in a clean clone of
4d63bbe holding the build, read 2 pins over at the slow corner (2.634 and
2.621 ns) and no other slew; setup, hold, IR (0.32%), routing, antenna and
the function checks passed there, its own checks check-scan-top,
flat-timing and top-check passed, and check-clock-skew read 0.861 ns.
That sign-off ended SIGNOFF FAIL with 25 checks passed, DRC among them,
setup +0.0067 ns and hold +0.0160 ns, 52.663 mW; it failed slew, the
three pending rows with nothing under them, and lvs and levels, both
because the clone held no sign-off of the lane's GDS (the lane was
signed off in another clone; ``make signoff`` signs the lane off first in
the same build). Its record row was not brought into main. Commit
a2bca06 links the buffers in series; the step ran again on the ECO
stage's database (+0.006 ns setup and +0.016 ns hold on the flow's
extraction, no routing or antenna violation) and ``make THREADS=12
top-views`` wrote the views. That top has no sign-off yet.
