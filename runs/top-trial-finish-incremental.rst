Top: the finish stage's repair with an incremental reroute, and the ECO round (trial)
=====================================================================================

The routed database of run top-trial-route-repair (setup -1.916 ns, hold
-0.037 ns extracted), taken through the finish stage and the ECO round of
commit 6a7bc6f at four threads, in a build folder of its own, with
``FINISH_REPAIR = extracted``, ``FINISH_ECO = sizing`` and
``FINISH_REROUTE = incremental``: the global router is started in its
incremental mode before each repair, and at its end only the nets that the
repair touched, their wires removed, are routed globally, every other net
keeping its detailed route (flow/eco_route.tcl).

Why: in run top-trial-route-repair the same repair with a fresh global
route of the whole top before the reroute ended at -2.648 ns, because that
route detoured a net that the repair had not touched; and the ECO round
had stopped on the routed top with signal 11 in
``GlobalRouter::addDirtyNet`` (run top-trial-route).

================================================ ====================== ======================
figure                                           fresh global route     incremental route
                                                 (run top-trial-        (this run)
                                                 route-repair)
================================================ ====================== ======================
repair: slew, capacitance and fanout             88 buffers in 204      the same
                                                 nets, 30 resized
repair: setup on its own view                    -0.422 ns, 375         the same
                                                 resized, 113 pin swaps
repair: hold                                     9 hold buffers         the same
nets routed again                                1,161                  1,161
router violations, first round to last           not recorded           13,723, 2,163, 1,868,
                                                                        9, 1, 1, 0 (20 min)
antenna nets, three rounds                       32, 1, 0               22, 1, 0
setup, extracted, slow corner                    -2.648 ns              **-4.781 ns**
hold, extracted, fast corner                     +0.049 ns              +0.047 ns
whole stage                                      not recorded           62 min
================================================ ====================== ======================

The incremental route kept every untouched net as it was, and the router
converged; but setup is worse. The worst paths now run through the chains
of ``sg13g2_buf_1`` that the electrical repair inserted for fanout on the
host configuration's write data and on the core reset::

     4    0.39    0.63    0.51    4.82 ^ place16883/X (sg13g2_buf_4)
     5    0.28    1.77    1.33    6.75 ^ fanout21031/X (sg13g2_buf_1)
     7    0.79    4.97    3.58   10.32 ^ fanout21030/X (sg13g2_buf_1)
     6    0.12    0.77    2.41   12.73 ^ fanout21029/X (sg13g2_buf_1)
    ...
    14.85 ^ u_top_regs.gen_stage[1].gen_mask[2].mask[0]$_DFF_PN0_/D   -4.78 (VIOLATED)

The repair works on the extracted parasitics of the nets that exist, but
the nets it creates have none: the resizer says so (``EST-0027 no
estimated parasitics. Using wire load models``) and sizes their drivers
for almost no wire, so that a ``sg13g2_buf_1`` ends up driving 0.79 and
0.98 pF once routed. With the fresh global route the same buffers existed;
there the mask register's detour was worse still. The reroute is therefore
not the only cause of the finish stage's loss on the top: the repair has
to estimate the nets it creates. The next trial reads the placement
estimates first and the extracted parasitics over them, so that the new
nets get estimates from their placement.

ECO round
---------

The resizing ECO round then ran on this result, with the global router
started in incremental mode before it. It did not stop: the signal 11 of
run top-trial-route came from the router's callback on a router that had
never been set up, and the incremental mode sets it up. The round resized
273 cells (band, macro pin and capacitance rules) and repaired setup by
sizing and pin swaps (439 endpoints, -4.300 ns on its view), and the
detailed router converged again (16,170 violations, then 0); the antenna
rounds found 25 and then 8 nets. Its message counted 0 touched nets with
wires: the nets of the resized cells had already lost their wires when it
counted, which was not traced; the router routed them all the same. Extracted: setup -4.741 ns (worst path
from the merge's ``level_q[35]``), hold -0.051 ns; 83 minutes. It adds no
net, so it cannot mend the fanout chains.

Figures are the flow's own, on its extraction scaled as sign-off scales
it; no sign-off run was made on this trial.

Second trial: no small buffers in the repair
---------------------------------------------

Reading the placement estimates before the extracted parasitics, so that
the new nets would get estimates, stopped the repair at once
(``EST-0104 inconsistent parasitics state``). A second trial on the same
routed top kept the extracted parasitics and forbade ``sg13g2_buf_1`` and
``sg13g2_buf_2`` to the finish stage's repair, so that the buffers it adds
for nets it cannot estimate would be strong. The repair then took the
weakest cell it still had, the delay cell ``sg13g2_dlygate4sd3_1``, for the
same fanout chains (88 buffers in 204 nets; setup repair to -0.420 ns on
its own view, 384 resized, 116 pin swaps; 1,183 nets routed again, antenna
nets 32 and then 3), and the extracted setup fell to **-9.317 ns**, on the
same path through four delay cells (one of them into 1.06 pF); hold
+0.047 ns; 55 minutes. Its ECO round was stopped.

So on the top the finish stage's repair stays off: the buffers that
``repair_design`` adds on extracted parasitics are sized for no wire, with
either reroute. A repair by sizing alone adds no net; the resizing ECO
round, which now runs on the top, is the next trial.
