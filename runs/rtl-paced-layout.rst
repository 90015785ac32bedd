Layout of the RTL with the closing-BS rule for paced lanes (run rtl-paced-layout)
=================================================================================

This run lays out the RTL of commit 5dd1a50 (the merge's closing-BS rule
reads the lane's latest delivered word, design review E1). The lane was
signed off; the top was not, since its ECO stage had not ended. The top was built with ``make THREADS=10 top-views`` in a
clean clone of commit 4cac7cb beside the workplace; its ECO stage ran from
commit e83a7fd, pulled into the clone while the routing stage ran (the
ECO round's step for hold delay cells), since no earlier stage reads that
file. The lane's inputs are those of commit 9e6ce44, so ``make`` took the
split lane of run rtl-repairs-layout, copied into the build, as current
and rebuilt none of its stages.

Lane
----

``signoff run -j 3 signoff/dptrg_lane.toml --record`` on commit 891f12c
(this RTL, the bench with the paced trials of design review E1) in a clean
clone holding a copy of that lane: **SIGNOFF PASS**, 30 checks passed, the
lock compared (not applicable: frozen, rebuilt, levels, record). Its 14
figures equal the lane's rows of ``signoff.csv`` (setup +0.085 ns, hold
+0.044 ns, 23.587 mW), which the record left unchanged.

Top function checks
-------------------

``signoff run -j 2 signoff/dptrg_top.toml --only
design,bench,coverage,mutants`` on commit 891f12c: all four passed; lines
98.66% (2,141 of 2,170), branches 98.37% (785 of 798), mutants 29 of 30
and 19 of 20 of the control logic. The survivors are the two that the
known weaknesses list (27, the AUX log read gate's test enable; 91, the
decoder's ``suppress`` in lane 0). Excerpts: ``excerpts/rtl-paced-layout/``.

Top stages
----------

============= ======== ==================== ====================== ============
stage         time     setup ``clk_core``   hold ``clk_core``      overflow
============= ======== ==================== ====================== ============
synthesis     83 s     n/a                  n/a                    n/a
placement     326 s    -0.083 ns            -0.347 ns (ideal)      n/a
global route  371 s    +0.060 ns repaired   -0.343 ns (ideal)      586
trees         709 s    -1.017 ns repaired   +0.029 ns              n/a
tree stage    597 s    -0.785 ns repaired   -0.056 ns              2,209
routing       8,291 s  -1.452 ns extracted  -0.030 ns extracted    1,965
finish        161 s    -1.452 ns            -0.030 ns              n/a
============= ======== ==================== ====================== ============

Setup is at the slow corner, hold at the fast corner, on the flow's own
estimates (global-route figures from the global route, the routing
stage's with wire capacitance scaled by 1.40) or extraction. Synthesis gave
37,199 cells with 5,891 flops. Other work shared the machine (sign-off
checks of the lane and the RTL, a landing check) during the routing stage.

The tree stage's repair on placement estimates without buffering took the
global route from -3.600 to -0.785 ns (1,116 cells resized, 217 pin swaps,
no buffer), against -4.217 to -1.567 ns with buffering in run
rtl-final-layout. In the routing stage the global route read -1.917 ns
before its repair and -1.950 ns after it (1,105 cells resized, 322 pin
swaps; -2.571 to -2.440 ns on placement estimates), with legalization
displacement up to 138 um. Its worst path there passed two
sg13g2_dlygate4sd3_1 of the hold repair, 1.55 ns in all. Detailed routing
went from 27,956 violations after the first round to none after the ninth;
the antenna rounds found 213, 17, 5 and 2 nets and rerouted each to none.
Wire 4,546,806 um; design area 85% of the core.

Once extracted, the worst path (``u_core.u_merge.prev_errors[14]`` to
``condition_hits[127]``, -1.45 ns) starts at a register clocked 5.86 ns
after the edge and ends at one clocked at 4.84 ns, and a sg13g2_a221oi_1
on it drives 0.13 pF at 2.57 ns of slew (2.06 ns of delay).

ECO stage
---------

The ECO stage (three rounds, flow/top_eco.tcl) started from -1.452 ns.
Its first round swapped 15 partition clock delay cells, took two delay
buffers off the merge's previous-word gate (its registers' latest arrival
6.165 to 5.873 ns), sized three clock leaves to sg13g2_buf_8, moved 22
loads ahead of hold delay cells (17 delay cells deleted), buffered 35 weak
setup drivers and repaired hold; on the round's estimates setup read
-1.317 ns after these steps and -0.849 ns after its resizing, and
-1.394 ns setup and +0.017 ns hold once rerouted and extracted. The second
round moved 12 more loads and buffered 5 drivers (-0.008 ns on its
estimates). The second round was still routing when this record was
written.

Pictures: ``rtl_paced_layout_units.png`` (the top placed, cells by unit,
drawn by flow/image.tcl from the run's placement database in a folder of
its own) and ``rtl_paced_layout_tree_congestion.png`` (the router's
congestion after the trees, from the tree stage); the strip's middle,
where the merge and the register file meet, is the most congested.
