Layout of the RTL with the lost-word lock end (run rtl-loss-layout)
===================================================================

This run lays out the RTL of commit 134d8df, whose merge ends a lock at a
word read with the dropped marker (design review E2). Both levels were
built from scratch on a new machine, the lane with ``make THREADS=8
lane-views`` in the workplace's build and the top with ``make THREADS=10
top-views`` in a clean clone of commit 134d8df holding a copy of that lane.
Later commits change only the bench and the documents. The lane was signed
off. The top was not: its ECO stage was still running when the work had to
land.

Lane
----

The lane's inputs are those of commit 9e6ce44. Its stages took 30 s
(placement), 44 s (global route), 20 s (trees), 908 s (routing), 640 s
(finish) and 383 s (ECO round) at eight threads, and the ECO round ended at
+0.09 ns setup and +0.04 ns hold on the flow's extraction.
``signoff run -j 3 signoff/dptrg_lane.toml --record`` in a clean clone of
commit 134d8df holding this lane: **SIGNOFF PASS**, 30 checks passed, the
lock compared (not applicable: frozen, rebuilt, levels, record). Its 14
figures equal the lane's rows of ``signoff.csv`` (setup +0.085 ns, hold
+0.044 ns, 23.587 mW), which the record left unchanged.

Top function checks
-------------------

``signoff run -j 3 signoff/dptrg_top.toml --only
lock,design,bench,coverage,mutants`` on commit 289e407 (the bench with the
lost-word rounds in run skew): all five passed; lines 98.66%, branches
98.38%, mutants 29 of 30 and 19 of 20 of the control logic. The survivors
are the two that the known weaknesses list (27, the AUX log read gate's
test enable; 91, the decoder's ``suppress`` in lane 0). An earlier try on
commit 7009cc6 failed sign-off's design check: the lost-word test was a
thirteenth bench run (twelve are allowed) and read the lanes' ``rd_level``
inside the top. Commit 289e407 moved it into run skew and onto ports and
registers.

Top stages
----------

============= ======== ==================== ====================== ============
stage         time     setup ``clk_core``   hold ``clk_core``      overflow
============= ======== ==================== ====================== ============
synthesis     45 s     n/a                  n/a                    n/a
placement     153 s    -0.581 ns            -0.354 ns (ideal)      n/a
global route  170 s    -0.225 ns repaired   -0.350 ns (ideal)      654
trees         228 s    -0.623 ns repaired   +0.029 ns              n/a
tree stage    274 s    -0.349 ns repaired   -0.134 ns              2,120
routing       4,839 s  -0.372 ns extracted  -0.093 ns extracted    2,129
finish        110 s    -0.372 ns            -0.093 ns              n/a
============= ======== ==================== ====================== ============

Setup is at the slow corner, hold at the fast corner, on the flow's own
estimates or extraction, as in run rtl-paced-layout. Synthesis gave 5,895
flops (four more than that run: the merge's dropped-marker port register).
Detailed routing went from 26,467 violations after its first round to none
after its eighth, and the antenna rounds found 252, 16 and 1 nets, each
rerouted to none. Wire 4,579,850 um; design area 84% of the core. The same
flow on the previous RTL had routed at -1.452 ns (run rtl-paced-layout); the
stages also ran two to three times faster on this machine.

ECO stage
---------

The ECO stage (three rounds, flow/top_eco.tcl) started from -0.372 ns.
Its first round swapped 20 partition clock delay cells (the four
partitions' pins from 3.546 to 3.703 ns to 3.894 to 3.910 ns), added 36
and removed 2 gate delay buffers, moved 6 loads ahead of hold delay cells,
resized 8 drivers and added 19 buffers on the extraction's slew and
capacitance, buffered 13 weak setup drivers and repaired hold. Its
estimates read -0.288 ns after its resizing, but its extraction read
-2.191 ns setup and +0.028 ns hold: the host's write data bit 21
(``u_host_config.cfg_wdata[21]``) reached every stage's timeout and mask
registers through two sg13g2_dlygate4sd3_1 cells named ``fanout24575`` and
``fanout24574``, each driving about 0.39 pF and 0.24 pF at 2.6 and 2.4 ns of
delay. Both cells were added by the round, since the routing stage's
database has neither; which of its steps gave them the delay cell was not
traced. The second round moved 21 loads ahead of hold delay cells, added
10 buffers and read +0.052 ns setup and +0.032 ns hold on its estimates
after resizing, and -0.284 ns setup and +0.028 ns hold once rerouted and
extracted. The third round's resizing read +0.048 ns on its estimates; it
was still routing when this record was written, so no views, own checks
or sign-off of this top exist.

Pictures: ``lane_rtl_loss_layout_units.png`` and ``rtl_loss_layout_units.png``
(the lane and the top placed, cells by unit, each drawn by flow/image.tcl
from the run's placement database in a folder of its own) and ``rtl_loss_layout_tree_congestion.png`` (the router's
congestion after the trees, from the tree stage).
