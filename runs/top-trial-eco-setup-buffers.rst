Top: buffers at weak drivers of failing setup paths in the ECO round (trial)
============================================================================

Run top-full-fifth's finished top (after its two ECO rounds and its final
extraction) taken through one more ECO round, in a build folder of its own at
four threads and in a session of its own (a trial copy of flow/eco.tcl that
starts at round 3), with the ECO round of commit 13601cb plus one new step
(commit 822fc74, without that commit's hold margin on the partitions'
outputs, which was written while the trial ran): on every path that ends
within 0.05 ns of its clock at the slow corner, a logic cell (no buffer,
inverter, delay cell, register or macro) whose extracted output slew exceeds
0.9 ns gets an ``sg13g2_buf_8`` beside it, which takes all its loads.

Why: the setup miss left after run top-full-fifth, and after the third
round of run top-trial-eco-round-three (-0.126 ns), is the register
read-back (``u_top_regs.part_select[1]`` to ``read_stage_word[0]``). Its
stage word is an AND-OR tree across the strip, and its last
``sg13g2_nand4_1`` drove 66 fF of extracted wire at 1.20 ns of slew and
1.26 ns of delay; the library has no larger ``nand4``, ``a22oi`` or
``a221oi``, so the round's resizing could not help, and the resizer's own
buffering is off in the round because the nets that it adds have no
parasitics. The capture register takes its clock about 0.65 ns before the
launch register with on-chip variation: the two sit on the two trees that
split at the ``clk_core`` port (the register tree behind 16 delay buffers,
the clock gates' tree behind 12), so no clock path is common and no
pessimism is given back.

================================== ======================= =======================
figure                             run top-full-fifth      this trial
================================== ======================= =======================
extracted repair                   n/a                     2 buffers (the port
                                                           buffer at ``scan_mode``,
                                                           one macro pin buffer)
weak setup drivers                 n/a                     3 endpoints within
                                                           0.05 ns; 2 buffered:
                                                           ``_31584_/Y`` (1.518 ns
                                                           of slew), ``_31830_/Y``
                                                           (1.195 ns)
cells resized, setup before the    n/a                     65 cells, -0.197 to
reroute                                                    +0.101 ns
nets rerouted                      n/a                     156 (4,324 router
                                                           violations after the
                                                           first round, none after
                                                           the fifth; one antenna
                                                           net, repaired)
setup, flow's extraction           -0.184 ns               +0.042 ns
hold, flow's extraction            +0.037 ns               +0.041 ns
sign-off timing checks             setup -0.184 ns on 1    setup +0.042 ns, hold
(``signoff run --only timing``)    endpoint; slew on 11    +0.041 ns, electrical
                                   pins                    met; slack and
                                                           electrical fail only on
                                                           the pending rows, which
                                                           match nothing
whole round                        n/a                     25 minutes
================================== ======================= =======================

Only the timing checks of sign-off were run on this trial; DRC, LVS,
antennas, IR and the rest were not.

Decision: the step stays in the round (commit 822fc74), in every round. A full
pass with three rounds in one session, from a clean clone at commit d41cd55,
was started on it.
