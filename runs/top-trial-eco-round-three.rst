Top: a third ECO round with buffers at input ports (trial)
==========================================================

Run top-full-fifth's finished top (after its two ECO rounds and its final
extraction) taken through one more ECO round, in a build folder of its own
at four threads, in a session of its own (a trial copy of flow/eco.tcl that
starts at round 3), with one change to the repair driven by the
extraction's report: a net that an input port drives gets an
``sg13g2_buf_16`` beside the port, which takes all its loads (the step had
skipped port nets).

Why: run top-full-fifth's sign-off left slew over on 11 pins, all loads of
the ``scan_mode`` input port's own net (37 loads, 0.82 pF of wire, up to
2.765 ns against 2.507 ns), and setup at -0.184 ns on one read-back path,
where the second round's resizing had seen +0.101 ns before its reroute.

================================== ======================= =======================
figure                             run top-full-fifth      this trial
================================== ======================= =======================
buffers from the extracted repair  n/a                     2 (the port buffer, one
                                                           macro pin buffer)
cells resized, setup before the    n/a                     65, +0.101 ns
reroute
nets rerouted                      n/a                     160 (4,493 router
                                                           violations after the
                                                           first round, none at
                                                           the end)
setup, flow's extraction           -0.184 ns               -0.126 ns
hold, flow's extraction            +0.037 ns               +0.040 ns
sign-off timing checks             setup -0.184 ns on 1    setup -0.126 ns on 1
(its timing group alone)           endpoint; slew on 11    endpoint
                                   pins                    (``part_select[1]`` to
                                                           ``read_stage_word[0]``);
                                                           hold met; electrical
                                                           met (the check failed
                                                           only on run
                                                           top-full-fifth's
                                                           pending row, which
                                                           matched nothing)
whole round                        n/a                     24 minutes
================================== ======================= =======================

Only the timing checks of sign-off were run on this trial; DRC, LVS,
antennas and the rest were not.

Decision: the port buffer goes into the round (flow/top_eco.tcl), and the
top runs three rounds (``ECO_ROUNDS = 3``). In the flow the third round
runs in the same session as the first two, after the extraction factor's
reset of commit 9e1acda; that form has not been run. The read-back path
that is left wants more than resizing.
