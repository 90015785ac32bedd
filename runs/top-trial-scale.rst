Top: slow-corner estimates scaled by 1.40 at every stage (trial, stopped)
==========================================================================

A trial build of the top at eight threads to the tree stage and four threads
in its routing stage, in a build folder of its own that started from the
cached floorplan and grid of run top-full-third and that run's lane views.
Its flow was that of commit b69ea7b (tie cells beside their loads, far
register groups split, clock gates delayed to the free registers' median)
with the top's ``ESTIMATE_CAP_SCALE`` at 1.40 instead of 1.00 for every
stage from placement on.

Why: on the final database of run top-full-third, nets of 0.05 to 0.2 pF by
placement estimate had a median of 1.37 to 1.40 times that capacitance once
extracted (1,572 and 875 nets in its two bins; 1.19 to 1.31 below 0.05 pF),
as on the lane, whose estimates are scaled by 1.40. The repair of that top
had worked on the unscaled estimates: -0.438 ns at the routing stage before
detailed routing, -1.606 ns extracted after it.

Figures, clk_core setup at the slow corner and hold at the fast one, each
from the stage's own log; this run's are on scaled estimates, those of run
top-full-third on unscaled ones:

======================================== ===================== =====================
figure                                   run top-full-third    this run
======================================== ===================== =====================
placed setup                             +0.286 ns             -0.435 ns
global route, repaired                   -0.693 ns             +0.014 ns
tree stage, repaired                     -1.805 ns, hold       -1.081 ns, hold
                                         +0.030 ns             +0.028 ns
repair's buffers driving one other       0                     36
such buffer, tree stage
global route after the trees, before     -8.961 ns             -15.408 ns
and after its repair                     -0.748 ns             -3.783 ns
overflow after the trees                 1,977                 1,419
such chained repair buffers there        7                     62
routing stage's global route, before     -6.370 ns             -5.288 ns
and after its repair                     -0.438 ns, hold       -0.810 ns, hold
                                         +0.037 ns             +0.031 ns
design area after the trees              3,949,382 um2         3,967,172 um2
======================================== ===================== =====================

The worst paths after the tree stage and after the global route on the
trees both carry chains of 20 to 32 ``sg13g2_buf_1`` rebuffers in series
(``rebuffer22017`` to ``rebuffer22048`` into
``u_top_regs.gen_counter[4].value[1]``; ``rebuffer24994`` to
``rebuffer25012`` into ``u_aux.u_decoder.fraction[4]``), about 0.12 ns
each: on the larger estimates the setup repair strings small buffers along
long nets, as the placement stage's repair does, where the chains are
removed after each pass (flow/place.tcl); the tree stage and the tree's
global route have no such removal.

Decision: stopped after the routing stage's first round of detailed
routing (24,096 violations), since the repair on the same scaled estimates
ended 0.295 ns worse than with the scale applied only at the routing stage
(run top-trial-gates, -0.515 ns), with the chains above on its worst
paths. The top keeps ``ESTIMATE_CAP_SCALE`` at 1.00 and scales its
estimates at the routing stage alone (``ROUTE_CAP_SCALE``, commit
a7eb58a).
