Top: the resizing ECO round alone, with an incremental reroute (trial)
======================================================================

The final database of run top-trial-signoff (the routed top of run
top-trial-route-repair, finished without repair: setup -1.916 ns, hold
-0.037 ns extracted) taken through the ECO round of commit c92b71f at four
threads, in a build folder of its own, with ``FINISH_ECO = sizing`` and
``FINISH_REROUTE = incremental``.

Why: the finish stage's repair on extracted parasitics lost setup on the
top in three trials, because the buffers it adds for nets it cannot
estimate are sized for no wire (run top-trial-finish-incremental). The ECO
round adds no net: it sizes up the band repeaters, the macro pin buffers
and the drivers over 270 fF by one step, repairs setup by sizing and pin
swaps alone, and with the global router started in incremental mode it no
longer stops on the top.

====================================== ==================== ====================
figure                                 before the round     after it
====================================== ==================== ====================
cells sized up by the round's rules    n/a                  263
setup repair on its own view           -1.916 ns, 461       -0.517 ns, 255
                                       endpoints            resized, 87 pin swaps
router violations, first round to      n/a                  20,168, 3,273, 2,815,
last                                                        362, 112, 41, 0
antenna nets found, rounds             n/a                  36, then 3, then none
setup, extracted, slow corner          -1.916 ns            **-0.740 ns** (TNS
                                                            -3.43 ns)
hold, extracted, fast corner           -0.037 ns            -0.066 ns (TNS -0.10 ns)
whole round                            n/a                  58 minutes
====================================== ==================== ====================

The worst setup path is still the register read-back
(``u_top_regs.part_select[2]`` to ``read_stage_word[3]``), and the next one
ends at the merge's clock gate (``u_core.u_merge.u_link_gate.u_cell``,
-0.46 ns). Hold got worse at the capture macro's data pins, which the
round does not repair. Figures are the flow's own, on its extraction
scaled as sign-off scales it; no sign-off run was made on this result.

Decision: the top's finish stage runs this round (``FINISH_ECO = sizing``,
commit after c92b71f), still without the finish repair. The top of run
top-full-third was finished without it; the next full pass has it.
