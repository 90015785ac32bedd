Release 1.2: one make signoff of the new partition row and read-back trunk
============================================================================

One ``make signoff RELEASE=1`` at eight threads (``THREADS = 8``) in a clean
clone of commit c4bb3f9 with an empty build folder, started at 04:25:04 on
2026-12-27. The clone stood beside the project's workplace, so sign-off
could compare the lock. It built release 1.2: release 1.0's RTL, testbench,
lane and outlines, with the top's partitions moved so that the top's
TopMetal1 straps run over all four (commit 1b045be) and one clock trunk for
the register file (commit 8e3caf7), and release 1.1's floorplan out of the
flow (commit c7a274c).

The build and the own checks ran to their end; ``make`` then stopped at
08:34:24 with status 2, because sign-off refused both levels at once:
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``. The Makefile had passed ``--release`` together with
``--record``. Commit 0050c7c runs the release bar after the recording run,
in folders of its own. Sign-off of this build was then started by hand in
the clone, ``signoff run -j 8 signoff/dptrg_lane.toml --record`` and the
same for the top (section Sign-off below). Release 1.2 is not made: the
own check of ``clk_core`` skew across levels fails (1.200 ns against
0.7 ns), the top's sign-off fails on slew, capacitance and clock slew, and
the release bar was not run.

Results
-------

=========================================== ===================================================
check                                       this run
=========================================== ===================================================
lane                                        identical to run release-1.0: final database, DEF,
                                            netlist, LEF and three Liberty views byte for
                                            byte; GDS and SPEF apart from their dates
deskew latency, four-state reset check      PASS (at the RTL, unchanged)
floorplan and scan checks, both levels      PASS; top placed 52.1%, centre region 55.6%;
                                            partitions at x = 36.48, 887.04, 1,728.48 and
                                            2,579.04 um on the site grid, channels 28.32,
                                            19.20 and 28.32 um, 43 full top straps over each
                                            partition, the nearest 7.10 um from a pin
scan shift                                  PASS, the lane's 6 chains and the top's 34
flat timing, 16 checks                      PASS: setup +0.035 ns at the top, +0.939 ns top
                                            to partition, +2.115 ns partition to top,
                                            +0.367 ns inside a partition (slow); hold
                                            +0.031 ns at the top and +0.029 ns inside a
                                            partition (fast), +0.105 ns partition to top
``clk_core`` insertion                      4.671 ns slow, 2.023 ns fast (limit 5.1 ns), PASS
``clk_core`` skew across levels             **FAIL**: 1.200 ns slow (limit 0.7 ns), 0.588 ns
                                            fast; the top's registers 3.472 to 4.671 ns, the
                                            partitions' 3.600 to 4.303 ns
top global-route overflow                   713 before the trees (557 in run release-1.0),
                                            2,019 after them (1,904), 1,909 at the routing
                                            stage's own global route
top setup, the flow's extraction            -1.048 ns routed, +0.035 ns after three ECO
                                            rounds (release-1.0: -1.476 and +0.049 ns)
=========================================== ===================================================

The skew fails at both ends of the top's own registers. The earliest is the
register file's ``gen_stage[0].gen_mask[1].mask[14]`` at 3.472 ns, a mask
register behind its gate below the new trunk; the latest is the AUX
decoder's ``tick_threshold[9]`` at 4.671 ns, which lies 800 um west of its
gate and takes its clock through the gated tree and then a far-group and a
near buffer. The partitions' registers sit inside that range. Run
release-1.0 had the top's registers at 3.708 to 4.355 ns, both ends in the
AUX decoder. At the tree stage, on placement estimates, this top's registers
already spread from 3.430 to 4.434 ns (release 1.0: 3.608 to 4.278 ns), so
the spread comes from the tree stage and the ECO round does not mend it: its
clock steps balance the partitions' pins among themselves and the gates'
mean arrivals, not the top's extremes.

Read-back (finding H1)
----------------------

The register file's trunk (``register_file_trunk``, a ``sg13g2_buf_16`` at
1,680.8, 1,166.3 um) drives its 63 clock gates and 126 free registers. The
tree builder took its input as one sink of the port's macro tree (48 sinks,
against 110 in run release-1.0) and built a macro tree and a register tree
below it. At the tree stage its free registers arrived at 3.778 ns on
average against 3.807 ns for the other free registers, so no delay buffer
went at its input.

On the routed top, by ``report_checks`` in an OpenROAD session that loads
the final database with ``load_checkpoint final slow`` (flow/load.tcl) and
reads its slow extraction ``final.slow.spef`` (sign-off's own slack is in
section Sign-off and agrees at +0.035 ns):

================================================ ==================== ====================
path or figure                                   release-1.0          release-1.2
================================================ ==================== ====================
``part_select[2]`` to ``read_stage_word[31]``    +0.053 ns            +0.655 ns
common-path credit on it                         0.000 ns             0.139 ns
worst read-back endpoint                         ``[31]`` +0.053 ns   ``[0]`` +0.105 ns
next read-back endpoints                         ``[28]`` +0.100 ns   ``[1]`` +0.120 ns,
                                                                      ``[14]`` +0.169 ns
top's worst setup endpoint                       ``read_stage_word``  ``u_host_config``
                                                 ``[31]`` +0.053 ns   ``gen_queue[0].word``
                                                                      ``[26]`` +0.035 ns
================================================ ==================== ====================

The common path reaches the trunk's output, 1.55 ns from the port; below
it the tree builder put nine delay buffers on the register tree's side
before the split, so the credit is 0.14 ns, not the 0.4 ns that a deeper
split would give. Insertion stays within 5.1 ns (4.671 ns); skew across
levels does not (above).

Supply straps (finding H2)
--------------------------

The top's grid puts its TopMetal1 straps 17.73 um from the core's west edge
and every 18.9 um after, midway between the partitions' pins, which lie
within 0.30 um of one phase. The floorplan check counts 43 full-height
straps over each partition (2 over lane 2 in run release-1.0) and 7.10 um
from the nearest pin. The routed picture ``release_1_2_final.png`` shows
them over all four partitions in its supply panel; ``release_1_0_final.png``
shows the gap over lane 2. The check was seen to fail twice: on release
1.0's placed top (lane 2 under 2 straps) and on this floorplan with lane 1
moved 0.24 um off the grid, lane 2 5.76 um east and lane 3 17.28 um east
(channel 39.84 um, lane 1 off the grid, a strap 1.4 um from a lane 2 pin).

The drop maps (``make ir-maps-top`` on each run's sign-off, with the
lane 2 and capture spots that ``flow/drop_map.py`` has since this release;
release 1.0's figures from its own sign-off folders, excerpt
``excerpts/release-1.0/top_drop_spots.txt``), VDD, with the partition's own
drop added at the lanes' spots:

=========================================== ================ ================
spot                                        release-1.0      release-1.2
=========================================== ================ ================
top, worst                                  0.7267% (lane 2) 0.6531% (lane 1)
lane 2's deskew macros                      0.7301%          0.6524%
lane 0's deskew macros                      0.6930%          0.6542%
lane 3's deskew macros                      0.7129%          0.6447%
capture macros                              0.4917%          0.4766%
merge                                       0.6790%          0.6409%
parser                                      0.6347%          0.5952%
clock root                                  0.5905%          0.5542%
partition alone, worst                      0.124%           0.124%
=========================================== ================ ================

The top's worst drop falls by 0.074 points and moves from lane 2 to lane 1,
and every spot gains. The limit is 0.96% for the top and 0.64% for the
partition.

Sign-off
--------

``signoff run -j 8 signoff/dptrg_lane.toml --record`` in the clone after
the run: **SIGNOFF PASS**, 30 checks passed, the lock compared (not
applicable: frozen, rebuilt, levels, record); setup +0.356 ns, hold
+0.026 ns, 23.01 mW, drop 0.124%, the same figures as run release-1.0.

The same for the top, started at 08:47: two checks fail, electrical and clocks. Electrical: slew over its
limit on 34 pins in each mode at the slow corner, the worst the antenna
diodes ``ANTENNA_408/A`` and ``ANTENNA_363/A`` at 2.602 ns (limit
2.507 ns), and capacitance over on 3 pins (4 in shift mode), the worst the
AUX log's ``read_data[6]`` at 317.5 fF and the merge's
``merged_symbols[99]`` at 307.5 fF (limit 300 fF). Clocks: clock slew at the
typical corner 153.16 ps (limit 150 ps) at ``u_core.u_merge.prev_hits[47]``,
7 of 5,498 pins over. Release 1.0's top passed both. Passed: lock, design,
size, placement, antenna, structure, crossings, grid, equiv, bench,
parasitics, slack (setup +0.035 ns, hold +0.031 ns), corners, exceptions,
constrained, sdc, routing, coverage, power, gatesim, macros, ir, lvs,
mutants and drc (38 minutes). The rtl, levels, goals and faults checks passed too, and the run ended at
09:51 with ``SIGNOFF FAIL dptrg_top: 29 passed; failed: clocks, electrical;
not applicable: frozen, rebuilt, record``. Power at the power-virus
workload is 138.51 mW with the four partitions (136.23 mW in run
release-1.0).

Stage times and pictures
------------------------

Stage times at eight threads: the lane's stages as in run release-1.0
(route 939 s, finish 482 s, ECO 400 s); the top's placement 150 s, global
route 168 s, trees 193 s, global route after the trees 230 s, routing
5,703 s, finish 87 s and ECO 5,315 s. A trial top at seven threads shared
the machine from 05:34, so the top's routing and ECO ran slower than in run
release-1.0 (55 and 61 minutes there).

Pictures: ``release_1_2_final.png`` (the routed top by layer, with the
supply panel), ``release_1_2_units.png`` and ``lane_release_1_2_units.png``
(each level placed, cells by unit), ``release_1_2_tree_congestion.png``
(the top's congestion after the trees), ``ir_release_1_2_VDD.png`` and
``ir_release_1_2_VSS.png`` (the top's drop maps). Excerpts of the reports
are in ``excerpts/release-1.2/``, generated by ``make records
RUN=release-1.2`` from the run's build folder.

What was not run or not met
---------------------------

- The release bar (``--release``) was not run on either level: ``make``
  passed it with ``--record`` and sign-off refused the pair.
- ``clk_core`` skew across levels fails (1.200 ns). The attempts at the
  tree stage that followed are in run top-trial-skew.
- The top's global route after the trees overflows 2,019 times, 115 more
  than release 1.0; the detailed router ended with no violation.
- The read-back's common-path credit is 0.14 ns; the split below the trunk
  was left where the tree builder put it.
