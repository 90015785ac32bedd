Top skew across levels on release 1.2's floorplan (trials)
==========================================================

Run release-1.2 failed the own check of ``clk_core`` skew across levels
(1.200 ns against 0.7 ns). These trials, on the same partition views and
the same top netlist, looked for the cause and tried three fixes, each judged
first at the tree stage and the last one also once routed. Each was built in
a folder of its own from copies of run release-1.2's floorplan and grid
(the floorplan and grid stages repeat byte for byte); the thread counts
differ from the run's eight, as the table says. The flow of the last two is
commit 24a11b4; commit 4ecbf16 took out again what did not hold.

Arrivals are the mean of the early and late arrival of ``clk_core`` at the
top's register clock pins from the port, slow corner, on placement
estimates of the database after the global route that follows the trees;
the partitions' registers come after their pins by 1.170 to 1.784 ns on
that measure (the lane's routed database with its extraction).

=============================== ========== ========== ========== ========== ==========
trial                           threads    top regs   setup at   overflow   overflow
                                           (ns)       the trees' before     after the
                                                      route      the trees  trees
=============================== ========== ========== ========== ========== ==========
release 1.0 (run release-1.0)   8          3.608 to   +0.069 ns  557        1,904
                                           4.278
release 1.2 (run release-1.2)   8          3.430 to   -0.480 ns  713        2,019
                                           4.434
partitions moved, no trunk      6          3.571 to   -0.900 ns  610        2,009
                                           4.417
late registers fed              6 (trees)  3.430 to   -1.833 ns  713        2,370
                                           4.220
buffers off read paths, late    7          3.430 to   -0.884 ns  558        1,963
registers fed                              4.232
=============================== ========== ========== ========== ========== ==========

Cause
-----

The top's own registers set the skew. In run release-1.2 the earliest is a
register file mask register below the new trunk (3.472 ns once routed) and
the latest is the AUX decoder's ``tick_threshold[9]`` (4.671 ns), 800 um west
of its gate at 2,452 um: it takes its clock through the decoder's gated tree
of seven levels and then a far-group buffer driving 0.24 pF of wire and a
near buffer of 0.44 ns. Release 1.0's top had the same kind of tail (4.278 ns
at the tree stage, 4.355 ns once routed) and ended at 0.647 ns with the
partitions nested inside the top's range. Without the trunk the tail stays
(3.571 to 4.417 ns), so it comes from the placement of the AUX decoder's
registers, which moved with the partitions, as much as from the trunk.

Fixes tried
-----------

1. The late gated registers fed from their gate. After the tree stage's gate
   balancing, every register that arrived more than 0.30 ns after the free
   registers' median was taken off its tree, in groups by gate within
   100 um, onto a buffer at the group fed by a buffer beside the gate from
   the gate's output, with delay buffers there up to the median (40
   registers in 18 groups). The top's range at the tree stage fell to 3.430
   to 4.220 ns, but setup fell to -1.833 ns: three of the AUX log's read
   registers sat 1 mm from the macro behind two buffers on its output
   (``move_read_registers`` moves only a register that a macro output drives
   directly), and the earlier clock took away the time that their long path
   had borrowed.
2. The same with those buffers removed first, so that the read registers
   move to the macro's pins (3 buffers removed, 54 registers moved; the
   tree stage's worst path went from -1.186 to +0.052 ns), and registers
   more than 0.30 ns before the median delayed (none was, on the late
   arrivals that the step reads). Range at the tree stage 3.430 to
   4.232 ns; setup after the trees' route -0.884 ns, now on a read-back path
   whose capture register sat 2.5 ns of wire from the multiplexer.
3. Fix 2, taken through routing and the ECO rounds at seven threads, with
   the ECO round's partition target moved from 40 ps after the latest pin
   to the point that centres the partitions' registers (1.228 to 1.873 ns
   after the pin, late arrivals, from the lane's routed database) on the
   top's. Once routed and extracted the top's registers spread from 3.673 to
   4.837 ns on late arrivals, 1.16 ns, before any ECO step: the tree stage's
   narrower range did not hold. After the three ECO rounds (setup
   +0.029 ns, hold +0.035 ns by the flow's extraction) the top's registers
   read 3.505 to 4.430 ns and the partitions' pins 2.556 to 2.610 ns on the
   measure above with the final extraction, which with the partition's own
   1.170 to 1.784 ns gives about 0.925 ns across levels, against 1.200 ns in
   run release-1.2 by the flat check. The trial was not taken through the
   flat check or sign-off.

Pictures: ``top_trial_skew_no_trunk_units.png`` (the placed top of the
trial without the trunk) and ``top_trial_skew_unbuffered_units.png`` (the
placed top of fixes 2 and 3), cells by unit, drawn afterwards from the
trials' kept placements by ``make build/top/place.png``. The trial with
fix 1 shares run release-1.2's placement (``release_1_2_units.png``).

Commit 4ecbf16 keeps the removal of buffers before the read registers move
and takes out the rest. The skew stays open; what it needs is trimming of
the top's registers on extracted parasitics, in the ECO round, after the
partitions are centred, which none of these trials did.
