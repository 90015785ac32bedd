# Turinia-DPTRG

Turinia-DPTRG is the four-lane DisplayPort protocol trigger of a display-test
oscilloscope ASIC, implemented in IHP SG13G2 at 140 MHz. Each lane partition
(`dptrg_lane`, hardened once and placed four times) aligns, decodes and
descrambles one main-link lane, runs eight masked four-symbol comparators and
buffers its words in two two-port SRAMs between the lane and core clocks. The
top (`dptrg_top`) deskews and merges the four lanes into one 16-symbol word per
core cycle, parses transfer units and secondary-data packets with RS(15,13)
header correction, runs an eight-stage trigger sequencer, captures packet bytes
around a trigger, decodes the AUX channel and talks to the host over two 32-bit
streams.

![The routed top of run release-1.0, wires by layer](runs/release_1_0_final.png)

Release 1.0 is commit 3caa993 (below). Both levels are **SIGNOFF PASS** in
run release-1.0: one `make signoff` at eight threads in a clean clone of
that commit, uninterrupted, in 4 hours 2 minutes (runs/release-1.0.rst).
The lane: 29 checks passed, setup +0.356 ns, hold +0.026 ns. The top: 30
checks passed, setup +0.053 ns and hold +0.036 ns, slew, capacitance,
clocks, routing, antennas, DRC, LVS and IR (0.7267%) met. Every own check
passes: `clk_core` skew across levels 0.647 ns (limit 0.7 ns) and
insertion delay 4.355 ns (limit 5.1 ns), flat timing across the hierarchy
in both modes at both corners (0 of 16 checks negative), scan shift
through all chains of both routed levels, the four-state reset check,
deskew latency and the floorplan checks. What stays open is listed under
Release 1.0, in `signoff/pending` and under Known weaknesses.

Release 1.1, the partition at 1:1.4 inside the same top, was built behind
the setting `FLOORPLAN=1.1` and not adopted: the partition fits, but the
top's global route on it overflowed 11,495 to 35,259 times before the clock
trees in four floorplans, against 557 for release 1.0 (runs
lane-trial-turned and top-trial-column). The default build stays release
1.0's floorplan (section Release 1.1 below).

## Targets

Figures are from run release-1.0, one `make signoff` at eight threads in a
clean clone of the release commit 3caa993 (RTL 66e64d5, flow as at commit
d41cd55), unless the row names another run. Sign-off figures are from
`signoff run` on that run's layout; placed and global-route figures are
the flow's own reports of the same build (runs/release-1.0.rst).

| target | requirement | measured | run | commit (RTL, release) |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane +0.356 ns; top +0.053 ns; flat across levels (`make flat-timing`): +0.053 ns at the top, +1.072 ns from top to partition, +2.814 ns from partition to top, +0.367 ns inside a partition (all met) | release-1.0 | 66e64d5, 3caa993 |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane +0.026 ns; top +0.036 ns (fast corner); flat: +0.029 ns from partition to top and +0.029 ns inside a partition at the fast corner, both modes (all met) | release-1.0 | as above |
| placed setup slack, slow corner, 5% OCV | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.449 / +0.199 ns placed; top +0.286 / +2.941 ns placed, +0.103 ns after repair at global route, +0.069 ns after repair on the global route after the trees (all met) | release-1.0 | as above |
| `clk_core` skew across partitions and top | <= 0.7 ns | 0.647 ns at the slow corner (top 3.708 to 4.355 ns, partitions 3.714 to 4.351 ns), 0.360 ns at the fast one (`make check-clock-skew`, met); lane alone 0.614 ns | release-1.0 | as above |
| `clk_core` insertion delay | <= 5.1 ns | 4.355 ns at the slow corner, 1.917 ns at the fast one (`make check-clock-skew`) | release-1.0 | as above |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | release-1.0 | as above |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`, both levels' sign-off) | release-1.0 | as above |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.124% (1.48 mV); top 0.7267% (8.72 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.693%, lane 3's 0.713%; the merge 0.679%, the parser 0.635%, the clock root 0.590% (`make ir-maps-top`); power 136.23 mW at the top with its partitions, 23.01 mW a lane | release-1.0 | as above |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 55.0% placed; 1:1.12 (open: a 1:1.4 partition was built, but the top could not route on it; specification, section Partition outline and aspect) | release-1.0; lane-trial-turned, top-trial-column | as above |
| top utilization and aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.5% placed; 2.48:1; centre region 55.9% placed | release-1.0 | as above |
| outline at RTL freeze | lane at most 750,000 um2, top at most 4,800,000 um2 | lane 749,044 um2; top 4,795,056 um2 | release-1.0 | as above |
| placed instances, SRAMs | about 78,000, 11 | lane 13,672 routed, fill left out; top 40,437 routed, fill left out: 95,125 in all with the four partitions; 11 SRAMs | release-1.0 | as above |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 284 (6 chains), top 549 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | release-1.0 | as above |
| global-route overflow | 0 | lane 7 at the routing stage's route; top 1,904 after the trees and 1,500 at the routing stage (open), which the detailed router resolves (no violation after 9 rounds, 23,179 after the first) | release-1.0 | as above |
| DRC, LVS, antennas, router violations | none | both levels: DRC, LVS, antennas and routing pass | release-1.0 | as above |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20; with the reset_lane check the lane 30 of 30 and 20 of 20 (sign-off's bench, coverage and mutant checks on commit d078f82; lines 99.2%, branches 99.0%) | release-1.0 (both levels' sign-off) | as above |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.3% and 98.0% | release-1.0 | as above |

## Release 1.0

Release 1.0 is commit **3caa993**. Its RTL is that of commit 66e64d5 (see RTL
freeze) and its flow that of commit d41cd55: the commits between d41cd55 and
3caa993 change only run records, documents and `signoff/pending`. Later
commits add release 1.1's floorplan behind `FLOORPLAN=1.1`, which leaves
release 1.0's floorplan, grid and placement as they were, and make the top's
ECO stage repeat (commit d6d59bb), after which a rebuild no longer gives
release 1.0's top database; release 1.0 is rebuilt from its own commit. Run release-1.0 made it: one
`make signoff` at eight threads (the Makefile's default) in a clean clone of
3caa993 with an empty build folder, from 13:00 to 17:03 on 2026-12-26,
uninterrupted and with nothing pulled into the clone; `make` ended with
status 0 (runs/release-1.0.rst). The locked limits are not compared in a
clone outside the project's workplace (`lock` is not applicable there);
`signoff run --only lock` in the workplace, whose limits files are those of
3caa993, passed on both levels.

Closed, with the figures of run release-1.0:

- Sign-off: `dptrg_lane` SIGNOFF PASS (29 checks) and `dptrg_top` SIGNOFF
  PASS (30 checks): design, bench, coverage, mutants, gate-level
  simulation, equivalence, structure, crossings, constraints, slack in both
  modes at three corners, electrical, clocks, routing, antennas, DRC, LVS,
  power and IR at both levels, and the levels check at the top.
- Timing: setup +0.053 ns and hold +0.036 ns at the top, +0.356 and
  +0.026 ns at the lane; flat across the hierarchy 0 of 16 checks negative.
- Clocks: `clk_core` skew across levels 0.647 ns (0.7 ns), insertion
  4.355 ns (5.1 ns).
- Drop: the top 0.7267% (0.96% budget), the partition 0.124% (0.64%); at
  the lane 3 macros the two levels add to 0.713%, against 1.6% at the
  workload's power (2% at 1.25 times it).
- Function: deskew latency 7 core cycles (8), throughput 1,000 of 1,000,
  scan shift through all 34 chains of the routed top.
- Views: `make lane-views` and `make top-views` write GDS, LEF, Liberty and
  SPEF at three corners, netlists, constraints per mode and corner and the
  pin order; the top is built from the partition's views alone.
- Documents: the integration notes and the specification describe the
  design as built, with this run's figures.

Open:

| item | figure | cause |
| --- | --- | --- |
| partition aspect (`lane_aspect` in `signoff/pending`) | 1:1.12 against about 1:1.4 | the top's outline: four partitions of 1:1.4 in a row would make the top 2.0:1, not 2.4:1, at the planned utilizations; the derivation is in the pending row and the specification |
| top global-route overflow (`top_groute_overflow` in `signoff/pending`) | 1,904 after the trees, 1,500 at the routing stage, against 0 | the strip above the partitions is about 69% full on average and 75 to 90% in its middle rows; the detailed router resolves it (none left after its ninth round), and routing, antennas and DRC pass |
| mutant survivors | lane 29 of 30, top 29 of 30 (limits met) | the lane's survivor is caught by a bench check added after the release (lane 30 of 30); the top's differs from the design only in no mode of the block (Known weaknesses) |
| one parameterized single-port SRAM wrapper | two wrappers kept | the generate block adds a name to every macro's instance path, which the drop maps, the integration notes and every layout do not survive (Known weaknesses) |
| small margins | setup +0.053 ns on the read-back; shift-mode capacitance 599.2 of 600 fF on one input buffer | two `clk_core` trees with no common path under the read-back; a scan input's net from the west edge to lane 3 (Known weaknesses) |
| exact repetition | the top's ECO rounds differed from run top-full-sixth's (+0.053 against +0.049 ns) | the first ECO round named its macro pin buffers in the order of the pins' memory addresses, which moves with the session's environment and the clone's path; from commit d6d59bb they are named in pin name order and the ECO stage repeats byte for byte (run top-trial-eco-repeat), so a metal-only ECO on release 1.0 starts from the released database (Known weaknesses) |
| TopMetal1 straps over lane 2 | stubs only; lane 2 is the worst drop spot (0.7267%) | pdngen drops straps within about 3.2 um of a partition pin (Known weaknesses) |

Rebuilding: with the tools under Building on the path, the kit under
`$PDK_ROOT` and the flow platform under `$FLOW_HOME`, check out 3caa993
and run

    make THREADS=8 signoff

It builds both levels from synthesis to their hand-off views, runs the own
checks and signs off the lane and then the top, recording each verdict in
`runs/signoff.csv`: about 4 hours at eight threads. The run's processes held
15.3 GB at the highest sample, during the top's sign-off (sampled from the
top's routing stage on; the earlier stages were not sampled). `build/` may be a link to a cache folder; a
stage reruns when the content of its inputs changes. Afterwards `make
lane-views` and `make top-views` leave the views under `build/views/`
(already built by `make signoff`), `make ir-maps-top` the drop maps and
`make records RUN=NAME` the report excerpts and pictures. Keep eight threads: the
lane repeats byte for byte at a fixed count. At 3caa993 the top's ECO stage
may differ by a few picoseconds with the session's environment and the
clone's path. From commit d6d59bb on it repeats, but it no longer gives
release 1.0's database.

## Release 1.1

Release 1.1 was to draw the partition at about 1:1.4 inside the top's
unchanged outline. It is not made: main's default build stays release
1.0's floorplan, and release 1.0 is rebuilt as its section says. The new
floorplan is kept behind the build setting `FLOORPLAN=1.1` for both levels,
with its trials recorded (runs/lane-trial-turned.rst and
runs/top-trial-column.rst, figures from the flow's own reports at eight
threads).

What it does:

- The partition: core 715.68 x 1,001.70 um (1:1.40, 52.0%, die 734.88 x
  1,016.82 um, 747,241 um2). Both deskew macros are turned by 90 degrees,
  side by side at the middle of the core with their pin edges facing the
  logic west and east of them; the lane bus stays on the south edge and
  the read port on the north edge. Its TopMetal1 straps are symmetric about
  its centre line, and the macros are placed so that two straps with via
  stacks cross each of their 224 supply pin shapes (the floorplan check
  counts them and fails on a macro moved by 8 um). Tie cells move to the
  macro pins that they tie, which took the global-route overflow from
  1,136 to 85.
- The top: the same outline, keep-out, AUX log and pin edges; the row from
  x = 398.40 um with a pitch of 756 um (40 strap pitches, channels of
  21.12 um), so that all four partitions have the same 38 TopMetal1 straps
  over them at the same offsets; a column of 367 x 1,017 um west of the row
  with the two capture macros turned, each with TopMetal1 straps of its own
  that cross every supply pin twice.

Why it is not adopted:

| item | figure | cause |
| --- | --- | --- |
| top global-route overflow before the trees | 15,826 with the capture macros in the column, 35,259 on the north edge, 32,791 at a lower density, 11,495 with one in the column and one on the north edge, against 557 for release 1.0; at most 1,904 after the trees adopts it | the region above the row is 340 um high instead of 446, and the column is wired only northwards, through the channel between its macros (runs/top-trial-column.rst) |
| partition setup | -0.299 ns after the ECO round (release 1.0's lane +0.356 ns at sign-off) | the east logic column's vertical wires detour through the west column; the partition was not taken further once the top failed (runs/lane-trial-turned.rst) |
| `clk_core` insertion and skew at the column, the read-back's shared trunk | not measured | no trial of the top reached the clock trees |

Findings on release 1.0 that were closed on its own build: the top's ECO
stage repeats byte for byte from one routed database (run
top-trial-eco-repeat); the report excerpts of run release-1.0 under
runs/excerpts/release-1.0/ and every picture named after its run; the lane's mutant survivor caught by the
reset_lane run; the release bar (`signoff run ... --release`) on run
release-1.0's build, SIGNOFF PASS on the lane (30 checks) and the top (31
checks), with the lock not applicable in the clone (runs/release-1.0.rst,
section Release bar).

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review, integration notes | written (doc/); the specification describes the floorplans, trees, grid and scan as built |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels; three new checks catch the mutant survivors of the merge's enable, port A's memory enable and the record FIFO's room count |
| `make signoff` | ran end to end in clean clones (runs lane-full-first with top-full-first, then top-full-second). Runs top-full-third and top-full-fourth are clean builds restarted after a stop, with the sign-off runs and own checks by hand; run top-full-fifth rebuilt both levels on a cached build folder, partly by hand. Run top-full-sixth is one `make signoff` at eight threads in a clean clone, with one deviation (a commit that only removed two pending rows, pulled in before sign-off; runs/top-full-sixth.rst). Run release-1.0 is one `make signoff` at eight threads in a clean clone of the release commit, uninterrupted and without deviation, in 4 hours 2 minutes. It ends in failure while any check is open, as it should |
| own checks | pass (run release-1.0, all eight under `make signoff`): deskew latency, four-state reset check (both at the RTL), floorplan and scan checks of both levels, scan shift through all 6 chains of the routed lane and all 34 of the routed top, flat timing (0 of 16 checks negative), `clk_core` insertion delay (4.355 ns) and skew across levels (0.647 ns against 0.7 ns) |
| constraints by level and mode | written; early sign-off checks pass on both levels; the hand-off constraints carry the port budgets as figures, one file a mode and corner, checked in plain OpenSTA |
| lane: placement, clock tree, routing, ECO, GDS, views | done; run lane-routed-ninth was signed off in full, and its rebuilds in runs top-full-third to release-1.0 passed their own sign-off runs again (SIGNOFF PASS, 29 checks in run release-1.0, where the lock is not compared; byte-identical to run top-full-sixth's) |
| top: placement, clock trees, global routing | the current flow (captures west, AUX log east, density cap, reordered scan, smaller tree buffers, registers at the macros' read pins with their tie cells, far register groups split, clock gates delayed to the free registers' median, repair on a global route after the trees and on the routing stage's own with scaled estimates) built in full in runs top-full-fourth, top-full-fifth, top-full-sixth and release-1.0, with the same results: overflow after the trees 1,904, 1,500 at the routing stage |
| top: detailed routing, GDS, sign-off | run release-1.0: detailed routing to no violation in 9 rounds, antenna rounds, three ECO rounds (clock balancing on extracted parasitics, electrical repair on the extraction's report, buffers at weak drivers of paths near setup, hold repair with a margin on the partitions' outputs, resizing), GDS, views; SIGNOFF PASS, 30 checks |
| hand-off views (`make lane-views`, `make top-views`) | GDS, LEF with supply pins, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, constraints per mode and corner, pin order; the top is built from the partition's views alone |
| release 1.0 | made: commit 3caa993, run release-1.0 (Release 1.0 above) |
| release 1.1 (partition at 1:1.4) | built behind `FLOORPLAN=1.1` and not adopted: the top's global route overflowed 11,495 to 35,259 times before the trees in four floorplans (runs lane-trial-turned, top-trial-column; Release 1.1 above) |

## RTL freeze

The RTL was frozen at commit 4733e22 (the top's last change then was 80a2313). Since then two changes were made,
each with its reason from a report: commit 562eded registers the top's register read-back in two steps and
selects each lane's read data into a register beside its partition, because the placed and globally routed
reports of run top-routed-first had their worst `clk_core` paths there (stage configuration registers through
3 ns of wire to the read-back multiplexer, and the lane select register to the lane read data across the die);
commit 66e64d5 registers the merge's high-water bits beside the lane levels they are decoded from, because the
placed report of run top-routed-second had its worst paths through that decode. The RTL has not changed since
66e64d5, and every run since lane-full-first is of it; the bench has since gained three checks (commits
521a028, 8577a25 and 010fb33). Coverage runs in CI, and an RTL change needs a reason from a report, a review
finding or a failing test. At the last runs:

| level | die (um) | core (um) | utilization, the plan's definition |
| --- | --- | --- | --- |
| `dptrg_lane` | 822.24 x 910.98 | 803.04 x 895.86 (1:1.12) | 51.8% at the floorplan, 55.0% placed in run lane-routed-ninth (cells and macros over the core) |
| `dptrg_top` | 3437.76 x 1394.82 | 3418.56 x 1379.70 (2.48:1) | 49.0% at the floorplan, 52.7% placed in run top-trial-floorplan (the top's own cells and macros over the core less partitions, channels and keep-out) |

## Known weaknesses

- The top routes clean in detail (no router violation after 9 rounds, run top-full-fourth), but its global
  routes still overflow (1,500 at the routing stage): the strip ends near 69% full on average and 75 to 90% in
  its middle rows (about 740,000 um2 of cells, repair, trees and hold buffers in about 1,120,000 um2 of free
  area), and the register file's stage registers and the sequencer's mask reduction carry about half of the nets
  through the full gcells (run top-trial-floorplan). Each fresh global route of the whole top leaves a few nets
  with detours of several millimetres (1.37 and 1.54 pF on one `sg13g2_buf_1` and one `sg13g2_buf_2`), which
  cost 7 to 10 ns of setup. A repair holds only where the detailed router then follows the route that the repair
  saw: the routing stage now repairs on its own global route, but the finish stage's and the ECO round's reroute
  of the touched nets still starts from a fresh global route of the whole top, which took the finish trial to
  -7.302 ns (run top-trial-route). With the routing stage's repair the routed top reads -1.916 ns, on an
  ordinary read-back path whose capture clock is 0.59 ns early, and the finish stage's repair on that top ends at
  -2.648 ns, since its reroute detoured a stage mask register's net to 1.45 pF (run top-trial-route-repair).
  With an incremental reroute that keeps every untouched net it ends at -4.781 ns, and at -9.317 ns with the
  small buffers forbidden (run top-trial-finish-incremental): on extracted parasitics the resizer has none for
  the nets it creates (EST-0027) and sizes their buffers for no wire, and reading placement estimates under the
  extracted ones stops it (EST-0104). The top's finish stage therefore does no repair, and runs the resizing
  ECO round instead, which adds no net (-1.916 to -0.740 ns on the trials' top, hold -0.037 to -0.066 ns at the
  capture macro's data pins, which the round does not repair; run top-trial-eco). With the routing stage's
  repair on estimates scaled by 1.40 and the ECO round, run top-full-fourth ends at -0.321 ns, on an
  `sg13g2_o21ai_1` that has no larger size; buffers at weak drivers and cell swaps for hold, tried in the ECO
  round on that top, lowered the total negative slack but not the worst (run top-trial-eco-buffers). The ECO round
  now adds buffers where the extraction's own report finds slew or capacitance over (not where the resizer's
  estimates do), keeps the two weakest buffers out of its design repair (one `sg13g2_buf_1` it had added drove
  0.239 pF once routed, run top-trial-eco-clocks), and runs a second time on the first round's extraction: run
  top-full-fifth ends at -0.184 ns on one register read-back path. That path's stage word ends in a
  `sg13g2_nand4_1` that drove 66 fF of wire at 1.2 ns of slew, and the library has no larger `nand4`, `a22oi`
  or `a221oi`; the round now puts a `sg13g2_buf_8` beside such weak logic drivers on paths within 0.05 ns of
  setup, and with three rounds runs top-full-sixth and release-1.0 meet setup at sign-off (+0.049 and +0.053 ns). The margin is small:
  the read-back's capture and launch registers sit on the two `clk_core` trees that split at the port, so no
  clock path is common and on-chip variation takes about 0.4 ns of the cycle there.
- The lane's resizing ECO round stopped on the routed top at the first move of its setup repair (signal 11 in
  OpenROAD's global-router callback `GlobalRouter::addDirtyNet`; run top-trial-route): the callback met a
  global router that had never been set up on that database. Started in incremental mode before the round
  (`FINISH_REROUTE = incremental`), the router is set up and the round runs to its end on the top (run
  top-trial-finish-incremental), and on its own it gains 1.18 ns of setup there (run top-trial-eco).
- CUGR's guides leave some pins outside every guide of their net, a little above or to the right of a gcell's
  lower or left edge (by a pin-centre test, 33,156 of the top's 40,679 nets). The detailed router copes, but the
  resizer's rebuffering on the global route stopped on such a net (RSZ-0074) in the clean build at 6a7bc6f; the
  top's routing stage now routes those nets again by the incremental router before its repair (run
  top-trial-route-cover). The tree_groute stage and the lane's routing stage repair on CUGR routes without that
  step and have not met the error; the offset itself was not traced in the router.
- The lane's finish stage repairs on extracted parasitics, but the resizer cannot estimate the nets it creates
  there (EST-0027) and buffers none of the capacitance misses it finds: in runs lane-trial-band,
  lane-routed-sixth and lane-routed-seventh that repair moved the worst setup path by up to 0.25 ns either way.
  A resizing ECO round that adds no net now follows it (run lane-trial-eco); it met setup with 0.334 ns to spare
  and cleared the antenna nets that the band repeaters' long input wires had broken. Both rounds legalize only
  the cells they change: legalizing the whole layout moved the clock tree's dummy loads, and the clock nets routed
  again left `clk_lane` hold at -0.059 ns in one build (run lane-routed-ninth).
- Run lane-routed-eighth gave the wrong cause for its one open net (a band repeater at the far mouth): the net was
  a scan link that the reordering along the clock tree had led across the macro band, which the clock-tree stage
  now buffers (run lane-routed-ninth).
- The top's clock gates are delayed on placement estimates in the tree stage, and some branches overshoot once
  routed; the ECO round now takes them again on extracted parasitics (runs top-full-fifth and top-full-sixth: three
  delay buffers out, three in; skew across levels 0.869 to 0.649 and 0.642 ns). The stage masks' `gen_mask[1]`
  gates and the AUX decoder's gate have no delay buffer to give up, and their own subtrees spread their registers
  by up to 0.45 ns, which sets the top's latest register (4.353 ns) and leaves 58 ps of the skew limit.
- OpenRCX takes each `adjust_rc` factor relative to the last one in the session. Up to run top-full-fifth the
  flow's typical-corner parasitics were therefore written at 1.00/1.12 of nominal, and the typical hand-off views
  (SPEF and Liberty) of both levels were about 11% light on wire capacitance; commit 13601cb puts the factor back
  to 1 after each corner's file, and run top-full-sixth's typical views are nominal (the lane's typical SPEF is
  1.12 times the old, net for net; slow and fast unchanged). Sign-off extracts for itself and was not touched.
- The ECO round's repair on the extraction's report judges capacitance against Liberty's limits. In a trial of
  the three rounds at four threads (run top-trial-eco-capacitance) one `sg13g2_dlygate4sd3_1` that hold repair
  had put in a repair buffer's place ended at 305.8 fF against its 300 fF; the round's sizing had flagged it at
  0.29 pF but a delay cell has no larger size. Judging capacitance against 0.27 pF there (as slew is judged at 90%
  of its limit) mended it in a fourth round of that trial. It is not in the flow: the pinned eight-thread build of
  runs top-full-sixth and release-1.0 met capacitance without it (worst 295.2 and 288.8 fF), and it would change
  that build's first round.
- At the top alone `clk_lane` reaches no register, so sign-off counts the lane buses' input budgets from the
  clock port, while the source constraints evaluated flat count them from the partitions' registers, about 2.1 ns
  later at the slow corner. The top's hold repair therefore puts up to four delay cells on each lane input, which
  flat timing of the source constraints found too slow (-0.408 ns in run top-full-fifth). Flat timing now reads
  each level's hand-off constraints, whose budgets are the figures that sign-off used (+1.107 ns top to partition
  in run top-full-sixth); an integration that counts these budgets from the partitions' registers instead would
  see that miss again.
- Make gives a prerequisite the target-specific settings of the target that asks for it, so every setting that the
  top defines must be defined for the lane too: the top's `ROUTE_CAP_SCALE` reached the lane's routing-stage
  stamp through the top's own checks in run top-full-fourth (fixed in commit 89bf710).
- Over lane 2 the top's grid has only stubs of its TopMetal1 straps, north and south of the partition, where the
  other three partitions are crossed by them, and the top's drop map shows lane 2 as its worst spot (0.759% in
  run top-full-second, 0.7266% in run top-full-sixth). The cause, found on run top-full-sixth's floorplan (run
  top-trial-strap-offset): pdngen drops, without a message, every top strap that comes within about 3.2 um of a
  partition's TopMetal1 pin (3.19 um dropped, 3.50 um kept, against the layer's 1.64 um spacing rule), and the
  partitions' 852 um pitch (45.08 strap spacings) and the mirroring of lanes 2 and 3 put lane 2's pins 2.00 um
  from the top's straps. No offset of the top's stripe alone clears all four partitions (at best 3.17 um); a
  partition pitch that is a multiple of 18.9 um would. Not changed in this release.
- The hold-buffer count of the top's tree stage fell from about 1,200 to 500 in one trial once the scan
  reordering estimated parasitics before removing its buffers; the cause has not been traced (run
  top-trial-tree-groute).
- The lane's result depends on the thread count; the Makefile pins eight threads. Trials of the top ran at four
  threads up to the tree_groute stage; the routing trials (runs top-trial-route and top-trial-route-repair) went
  on from there at eight, and the finish-stage trial at four.
- At a fixed thread count the top does not repeat exactly. Run release-1.0 repeated run top-full-sixth's lane byte
  for byte and the top's netlist, floorplan, grid, placement and routing-stage databases, but in the first ECO
  round the detailed router's incremental reroute of the same 749 nets assigned 33,422 vertical and 34,097
  horizontal wires to tracks where run top-full-sixth assigned 33,406 and 34,090, with every line of the log
  before it the same. The rounds then differed a little, and sign-off read +0.053 ns of setup against +0.049 ns,
  hold +0.036 against +0.034 ns and skew across levels 0.647 against 0.642 ns. The cause was the first round's
  ten macro and partition pin buffers, named in the order of the pin objects' memory addresses, which moves with
  the environment and the working folder's path. Commit d6d59bb names them in pin name order, and two builds of
  the finish and ECO stages from one routed database, from different folders and environments, gave a
  byte-identical database (run top-trial-eco-repeat, setup +0.060 ns by sign-off's timing group alone). That
  database is not release 1.0's, so a metal-only ECO on release 1.0 starts from the released database itself,
  which run release-1.0's build folder holds; it is not in the repository. The global-route and tree databases still
  differ by 16 to 24 bytes between runs (not traced; the routing-stage database repeats), and one cell's
  mirroring at placement differed in a rebuild of release 1.0's top placement from another folder.
- In shift mode one input buffer (`input1819`, the `sg13g2_buf_2` that the `scan_in[22]` port on the west edge
  drives) carries its net across the die to lane 3's scan input, 599.2 fF against its 600 fF limit at the slow
  corner, in runs top-full-sixth and release-1.0 alike; it passes, with almost no margin.
- One mutant survivor has no test: the top's scan enable stuck at 0 in its clock gates' test enable
  (`scan_en | scan_mode` in `dptrg_top`). It differs from the design only while `scan_en` is 1 and `scan_mode`
  is 0, which is no mode of the block. The interface specification (section Scan) defines functional mode with
  both at 0 and shift with both at 1, and the design specification (section Scan and clock gating) adds the
  capture cycle with `scan_en` at 0 and `scan_mode` at 1. In all three `scan_en | scan_mode` equals
  `scan_mode`. With `scan_en` at 1 every flop takes its scan input (integration notes, section Scan), so the
  block has no function there that a test could expect; the RTL held in that combination fails every run of
  the bench.
- The lane's other survivor, its deskew write enable without reset, is caught by the reset_lane run: the lanes
  are reset while a word with a disparity error is on its way to the macros and leave the reset in scan mode,
  so the core side reads address 0 back, and no disparity error may be delivered. The check places its error
  words by the lane pipeline's offset of eight `clk_lane` cycles from the port to the write registers, measured
  on this design. An RTL change that moves the offset more than three cycles later or two earlier takes the
  word on its way to the macros out of the error words, and the check no longer sees a write during reset.
- The four-record check of the capture run depends on pipeline offsets measured on this design, within four
  attempts; an RTL change that moves them further will fail it as "no attempt made four records in one cycle".
- The two single-port SRAM wrappers differ only in width but stay two files: one parameterized wrapper needs a
  generate block to choose the macro, and read_slang then adds that block's name to every macro's instance path
  (`u_capture.u_capture_lo.memory.u_macro`), which the floorplan's queries by master survive but the drop maps,
  the integration notes and every layout built so far do not. In that trial the mutant draw also moved, and the
  top's count fell to 26 of 30 on a new survivor in the lane's 8b/10b decoder.
- Synthesis merges the four lane strobe registers into one flop that drives all four partitions and the merge's
  own in-flight count (runs/top-trial-tree.rst).
- A dry run of the sign-off target (`make -n signoff`) runs its recipe, because the recipe calls make; it is not
  a safe way to preview a full pass.

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 and ImageMagick's
`convert`, and the IHP SG13G2 kit under `$PDK_ROOT` with OpenROAD-flow-scripts'
IHP platform under `$FLOW_HOME`.

| command | does |
| --- | --- |
| `make lane-finish`, `make top-finish` | one level to its routed database, GDS and timing views, stage by stage under build/LEVEL/ |
| `make lane-place`, `make top-groute`, `make top-tree-groute`, ... | one stage of one level, with its checkpoint |
| `make lane-views`, `make top-views` | the hand-off views under build/views/LEVEL/: GDS, LEF, Liberty and SPEF for each corner, netlists with and without supply pins, constraints for each mode and corner, pin order; a view is rewritten only when its content changes |
| `make signoff` | both levels to their views, the own checks listed in build/own_checks.txt, and sign-off of the lane, then of the top, each recorded in runs/signoff.csv; it fails while any check is open. Run release-1.0 ran it in a clean clone of the release commit at eight threads in 4 hours 2 minutes (runs/release-1.0.rst) |
| `make lane-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make check-latency`, `make check-xstate` | the deskew latency check (rotations 0 to 3 on every lane) and the four-state reset check |
| `make check-scan-lane`, `make check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make flat-timing`, `make check-clock-skew` | timing across the hierarchy in both modes and at both corners, and `clk_core` skew and insertion delay against 0.7 and 5.1 ns |
| `make ir-maps-lane`, `make ir-maps-top` | drop maps and the figures at the named spots from sign-off's IR results |
| `make top-power-taps` | the top's supply taps for its sign-off configuration |
| `make lane-image`, `make top-image`, `make records RUN=NAME` | layout pictures (cells by unit, congestion, wires by layer), and the run's report excerpts (runs/excerpts/NAME/) and pictures, named after the run, into runs/ |
| `make FLOORPLAN=1.1 ...` | any of the above on release 1.1's floorplan (the partition at 1:1.4, section Release 1.1) in place of release 1.0's, which is the default |

Stages rerun when the content of their inputs changes. The test command, which
`.ci/run` calls, is

    make ci
