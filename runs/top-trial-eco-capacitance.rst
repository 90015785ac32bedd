Top: the three ECO rounds at four threads, and a capacitance margin (trial)
===========================================================================

Run top-full-fifth's routing-stage database (whose extracted figures the
clean build of run top-full-sixth repeated: -1.476 ns of setup, -0.030 ns of
hold) taken through the finish stage and the three ECO rounds of commit
d41cd55 in a build folder of its own at four threads, in one session as the
flow runs them; then one more round on its result, in a session of its own,
with a trial change to the repair on the extraction's report.

Why: to see the flow's form of the rounds (three in one session, the
weak-driver buffers and the hold margin on the partitions' outputs) before
the clean build reached its ECO stage, and then to mend what sign-off's
timing checks found on it.

==================================== ===================================
step (flow's extraction; setup at    this trial, four threads
the slow corner, hold at the fast
one)
==================================== ===================================
round 1: weak setup drivers          133 endpoints within 0.05 ns, 33
                                     buffered; 440 registers fed from the
                                     partitions hold-repaired at 0.10 ns
after round 1                        -1.025 ns, hold +0.024 ns
round 2: weak setup drivers          24 endpoints, 7 buffered
after round 2                        +0.049 ns, hold +0.038 ns
after round 3                        +0.105 ns, hold +0.035 ns
whole finish and ECO stages          1 hour 50 minutes
==================================== ===================================

Sign-off's timing checks (``signoff run --only timing``) on that database:
setup +0.105 ns and hold +0.035 ns met, and one pin over its capacitance
limit in both modes at the slow corner: ``fanout21377/X``, an
``sg13g2_dlygate4sd3_1`` that hold repair had put in a repair buffer's
place, 305.8 fF against its 300 fF (1.929 ns of slew, 8 loads up to 1 mm
away). The round's sizing had flagged it at 0.29 pF in the second round
but could not size it up, the delay cell having no larger size, and the
repair on the extraction's report judges capacitance against Liberty's
limit alone, so it did not see it before it went over.

A fourth round, with that repair judging capacitance against 0.27 pF
(90% of the small cells' 0.30 pF, as its slew is judged against 90% of
Liberty's): 56 drivers resized and 9 buffers added; setup +0.118 ns and
hold +0.036 ns by the flow's extraction; sign-off's timing checks: setup
+0.118 ns, hold +0.036 ns, electrical met. The round took 26 minutes.

Only the timing checks of sign-off were run on these databases.

Decision: the margin is not put into the flow. The clean build at the
pinned eight threads (run top-full-sixth) met capacitance without it, and
the flow repeats exactly at a fixed thread count, whereas the margin would
change that build's first round (every driver between 0.27 and 0.30 pF);
the weakness is listed among the known weaknesses with this trial.
