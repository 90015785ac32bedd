Top layout of the RTL with the first closing-BS rule (run rtl-final-layout)
===========================================================================

This run laid out the top of commit 4604653 (the merge's first rule for the
closing BS of an enhanced-framing pair, design review E1, which read the
held word's timestamp) with ``make THREADS=8 top-views`` in a clean clone
beside the workplace, on the split lane of run rtl-repairs-layout (commit
9e6ce44's lane stages, whose inputs are unchanged since). It was stopped in
its ECO stage, and its RTL has since been replaced (run rtl-paced-layout).

Stages
------

============= ======== ==================== ====================== ============
stage         time     setup ``clk_core``   hold ``clk_core``      overflow
============= ======== ==================== ====================== ============
synthesis     70 s     n/a                  n/a                    n/a
placement     246 s    -0.228 ns            -0.348 ns (ideal)      n/a
global route  425 s    -0.215 ns repaired   -0.342 ns (ideal)      1,452
trees         501 s    -0.511 ns repaired   -0.072 ns              n/a
tree stage    708 s    -1.567 ns repaired   -0.060 ns              3,884
routing       10,625 s -4.153 ns extracted  -0.044 ns extracted    n/a
============= ======== ==================== ====================== ============

Setup is at the slow corner, hold at the fast corner, on the flow's own
estimates or extraction. The routing stage's detailed routing went from
32,271 violations after the first round to none after the tenth, and its
antenna rounds from 266 nets to none; wire 4,799,838 um, design area 85%
of the core.

The tree stage first stopped in its setup repair on the global route: a
CUGR segment of ``capture_post[7]`` that is neither horizontal, vertical
nor a via stopped the parasitic update (GRT-0265). Commit ed0acbe gives the
tree stage the routing stage's repair on placement estimates inside the
router's incremental mode (flow/top_repair.tcl), and the stage then ran to
the figures above (-4.217 ns before its repair).

In the routing stage the global route read -2.918 ns (wire capacitance
scaled by 1.40), and its repair on placement estimates (1,520 cells
resized, 444 buffers, up to 469 um of legalization displacement) left
-5.774 ns on the global route. Once routed and extracted the worst path
(``u_core.u_merge.rotation[6]`` to ``merged_accepted[15]``, -4.15 ns) held
52 ``rebuffer*`` cells, 48 of them sg13g2_buf_1, most in series with one
load each and 20 fF or less on their outputs. The route database held 934 such cells,
320 of them fed one-to-one by another buffer. A trial on that database
(remove_buffers on those 320 by name, then placement estimates) moved the
worst setup from -3.392 to -1.425 ns; the repair that followed it crashed
in the global router's callback (``GlobalRouter::addDirtyNet``, signal 11),
so no repaired figure was taken. Commit 4cac7cb turns buffering off in the
repair on placement estimates, since without buffer removal each repair put
new buffers in front of the last.

The finish stage (193 s) left the setup figure unchanged, and the ECO stage
was stopped in its first round.

Function and lane checks on the RTL of this run
-----------------------------------------------

Commit ec291c7 (this RTL with the lanes run's REALIGN test):
``signoff run -j 2 signoff/dptrg_top.toml --only
design,bench,coverage,mutants`` passed (lines 98.66%, branches 98.36%,
mutants 29 of 30 and control 19 of 20, survivors 27 and 91 as on commit
d825ee6), and ``signoff run -j 4 signoff/dptrg_lane.toml --record`` on the
lane of commit 9e6ce44's stages was **SIGNOFF PASS** (30 checks, the lock
compared) with the figures of run rtl-repairs-layout. Excerpts:
``excerpts/rtl-final-layout/``.

An earlier top of commit f70ffd6 (run rtl-repairs-layout's top, the RTL
before E1) had its routing stage resumed at six threads in another clone:
detailed routing reached no violations after about nine rounds, and the
first antenna round's reroute had 16,518 violations when it was stopped; it
wrote no database.
