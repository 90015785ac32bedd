Top: ECO round with clock balancing, electrical and hold repair (trials)
========================================================================

Three trials of a longer ECO round on the finished top of run
top-full-fourth (its routed database taken through the finish stage again,
which repairs nothing on the top, so that the round starts where that run's
round started), each at four threads in a build folder of its own, with
sign-off's timing checks and the flat clock skew check run on the third.

Why: run top-full-fourth's sign-off missed setup by 0.321 ns (an
``sg13g2_o21ai_1`` into 220 fF), hold by 29 ps at the high capture macro's
data pins, slew on 33 pins, capacitance on 7 (17 more in shift mode) and
fanout on 13, and the skew across levels was 0.869 ns. Flat arrivals of that
run (the flat skew check's sinks, dumped per register) showed where the skew
came from: the top's registers spread from 3.698 to 4.512 ns, but only 36 of
its 5,501 registers came after 4.30 ns, all behind clock gates whose delay
buffers the tree stage had chosen on placement estimates
(``u_core.u_merge.u_previous_gate`` with two, the stage masks' ``gen_mask[1]``
gates); the partitions' first registers spread from 3.644 to 3.707 ns,
lane 1 last although its pin arrived first, because the ECO round had sized
the buffer that drives its pin down to ``sg13g2_buf_2``, which doubled the
pin's slew (0.40 against 0.21 ns).

Steps tried, in the round's order, before its resizing:

1. The partitions' pins: each chain's buffers, except the one that drives
   the pin, swapped for the buffer or delay cell that brings the pin nearest a
   target. A weaker buffer turned out faster there, not slower (lane 0,
   ``sg13g2_buf_4`` to ``sg13g2_buf_1``: 2.761 to 2.738 ns), and a delay cell
   slower by about 90 ps, so single swaps left three partitions where they
   were (trials 1 and 2); with pairs of swaps (trial 3) all four came within
   4 ps of the target, the latest pin plus 40 ps, in 22 seconds.
2. The clock gates: on the slow corner's late arrivals, a gate whose
   registers end after the latest free register (4.422 ns) loses delay
   buffers, while its registers' mean stays within 0.15 ns of the free median
   (4.143 ns); a gate whose mean is more than 80 ps early gets one. The
   resizer's ``remove_buffers`` stopped on the incremental global route
   (GRT-0703), so a buffer is taken out by moving its load to its input net.
   Three buffers came out (two at ``u_previous_gate``: its registers' latest
   4.725 to 4.430 ns) and three went in.
3. ``repair_design`` with the scan inputs' case analysis lifted (they fed the
   17 shift-mode capacitance misses), then ``repair_timing -hold`` with
   30 ps of margin.

================================ ============== ============== ==============
figure                           trial 1        trial 2        trial 3
================================ ============== ============== ==============
partition steps                  single swaps   single swaps   pairs
parasitics for the repair        extraction     estimates,     estimates read
                                                extraction     under the
                                                read over them extraction
                                                               after step 2
outcome                          routed         stopped:       routed
                                                EST-0104 after
                                                step 2's first
                                                edit
buffers from ``repair_design``   21 in 48 nets  n/a            46 in 49 nets
hold buffers                     39             n/a            24
setup before the reroute         +0.058 ns      n/a            +0.100 ns
nets rerouted                    700            n/a            684
setup after the ECO (flow's      -1.200 ns      n/a            -0.924 ns
extraction)
hold after the ECO               +0.026 ns      n/a            +0.020 ns
whole round                      42 minutes     n/a            41 minutes
================================ ============== ============== ==============

Trial 1's worst path: ``repair_design`` had split the fanout of the read-back's
``part_select[1]`` with an ``sg13g2_buf_1``, which drove 0.239 pF once routed
(1.03 ns). Its nets had no parasitics in the session, so the resizer took them
as bare pins. Trial 3's worst path is the ``sg13g2_o21ai_1`` of run
top-full-fourth, unrepaired (3.30 ns of slew into 224 fF); its drivers
upstream had gone down to ``sg13g2_buf_1``.

Sign-off's timing checks on trial 3 (``signoff run --only timing``): hold met
at every corner (+0.020 ns), setup -0.924 ns, electrical open on slew at
24 pins (the scan mode net, a ``sg13g2_buf_2`` into 0.88 pF across the strip,
3.55 ns at the last scan-out gate; the o21ai; the AUX log macro's enables, up
to 0.80 ns against 0.595 ns at the slow corner and 0.509 against 0.476 ns at
the typical), capacitance at one (a stage mask register, 328.8 fF). The flat
clock skew check on trial 3: 0.643 ns at the slow corner (from 0.869 ns;
the partitions' first registers 3.716 to 3.724 ns, the top's registers 3.712
to 4.355 ns, the latest behind a stage mask gate that has no delay buffer to
give up) and 0.361 ns at the fast corner, both passing.

A session on trial 3's database showed why ``repair_design`` left the scan
mode net and the o21ai: the scan mode net is held constant by the functional
constraints, and without the incremental global route the resizer had no
estimate for any net (EST-0027, wire load models) and found 6 slew violations
where the extraction shows 24; within the round it estimates from the
incremental global route, whose routes are not the detoured ones. A repair
driven by the extraction's own violation report, with the scan controls'
case analysis lifted (a buffer beside each macro input pin that misses its
slew, an 8x size for buffer and inverter drivers, a buffer at any other
driver), resized 4 drivers and added 9 buffers on that database.

Decision: the clock steps (pairs of swaps, gate buffers) are taken into the
ECO round (flow/top_eco.tcl). The repair keeps ``repair_design`` for the
fanout misses, without the two weakest buffers, adds the repair on the
extraction's report, and the round is run twice at the top (ECO_ROUNDS), the
second round resizing and repairing on the first round's extraction. That
form runs in the next full pass; these trials do not show its result.
