Top with the capture halves west and the AUX log east (trial)
==============================================================

The top of RTL 66e64d5 on the partition views of run lane-routed-fifth, at
four threads in build folders of its own, from the floorplan to a global
route after the clock trees (the routing stage's first step, run alone).
Run top-trial-new-lane is the comparison: the same partition views and the
flow of commit a3ee767, at eight threads.

Why: in run top-trial-new-lane the global route overflowed 2,407 times
before the trees and 6,088 times after them. The nets through the gcells at
80% or more of capacity were driven by the register file's stage registers
and the logic around them (49%), the merge (24%), the capture (11%) and the
sequencer (8%), and the hottest gcells lay at the high capture macro's pin
edge (x 2,460 to 3,040 um). The logic that exchanges most wires gathers east
of the die centre, under the high capture macro, where the strip is 327 um
tall instead of 446 um.

What changed, in steps:

- **Floorplan** (commit 6e1f901): both capture halves together at the
  north-west corner, the AUX log at the north-east beside the keep-out.
  The centre region (x 1,599 to 2,821 um) keeps the full strip height.
- **Tree** (commit 8f9eb30): sg13g2_buf_8 branches and sg13g2_buf_4 leaves,
  and the scan chains reordered along the leaf nets (run
  top-trial-tree-order).
- **Placement density**: global placement's timing-driven mode raised its
  own target density from 0.62 to 0.714 to make room for its virtual
  repair, so the strip was packed tighter than asked. With
  ``-routability_max_density 0.66 -routability_target_rc_metric 1.10`` the
  target ended at 0.656; the routability pass reverted to its snapshot
  (GPL-0089) and added no inflation.

========================== ================= ================= ================= =================
figure                     new-lane (8 thr)  floorplan         + tree            + density cap
========================== ================= ================= ================= =================
placed setup, core         +0.158 ns         +0.215 ns         +0.215 ns         +0.269 ns
overflow at global route   2,407             992               992               655
setup after its repair     -1.634 ns         -0.097 ns         -0.097 ns         +0.178 ns
setup after the tree's     -2.805 ns         -0.817 ns         -1.331 ns         +0.026 ns
repair
hold buffers, functional   1,287             1,153             1,046             1,205
hold buffers, shift        1,225             1,272             1,091             1,331
clock cells                not counted       83,332 um2        57,074 um2        not counted
overflow after the trees   6,088             2,851             2,965             2,090
setup at that route        -4.642 ns         -8.964 ns         -8.725 ns         -9.440 ns
========================== ================= ================= ================= =================

The floorplan check passes on the new arrangement (utilization 52.7%,
centre region 52.4%) and fails on the old one, on its two macro items.
Pictures: ``top_trial_floorplan_units.png`` (cells by unit, second column)
and ``top_trial_floorplan_tree_congestion.png`` (congestion after the
trees, third column).

The floorplan halved the overflow before and after the trees. The tree
changes cut the hold buffers by 12% and the clock cells by 31%, but
did not lower the overflow after the trees, whose hottest gcells moved to
the AUX log's pin edge (123% at 3,010, 1,274 um) and the low capture
half's east end (126% at 1,562, 1,267 um). The density cap lowered it
again, to 2,090, and met setup after the tree's repair on placement
parasitics.

It is still far from routable. After the trees, the register file's stage
registers and the logic labelled with them carry 47% of the nets through
the gcells at 80% or more, the merge 19% and the sequencer 11%: the
sequencer reduces each of eight stages' 128-bit masks against four slots
of 128 conditions, so every mask bit meets four condition slots and every
condition bit eight stages. The strip's placeable area is about
1,120,000 um2 (global placement's free area) for 601,509 um2 of cells at
placement and about 740,000 um2 after repair, the trees and hold buffers,
so it ends near 69% full on average and 75 to 90% in the 100 um bins of
the strip's middle rows. Setup at the global route after the trees
(-9.44 ns) comes from nets that this route detours; nothing repairs them
before detailed routing (see run top-trial-tree-groute).

Two other trials failed:

- A target density of 0.55 is below what global placement reports as the
  minimum feasible (0.54 with its 50% routability inflation), and scan
  stitching then stopped: ``[ERROR FLW-0105] Chain 33 has 551 flops, more
  than 550.`` Not taken further.
- Balancing the tree (run top-trial-tree-order) crashed the tree stage.

Not run: detailed routing, since the overflow after the trees is not near
zero; sign-off.
