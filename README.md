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

![The top of run top-full-fourth, placed, cells coloured by unit](runs/top_full_fourth_units.png)

The design is **not signed off**. The lane partition is **SIGNOFF PASS**:
run lane-routed-ninth (flow of commit 405a8b1) was signed off in full, and
the build of run top-full-fifth made it again with the same database and
layout and passed sign-off again, all 30 checks. Setup +0.356 ns, hold
+0.026 ns, electrical, antennas, clocks, DRC, LVS and IR met.

The top's latest full pass is run top-full-fifth (eight threads; both
levels built again from their floorplans at commit 0cd42e6, the top's ECO
rounds at aa32366 and its final extraction at 9e1acda; runs/top-full-fifth.rst
lists how it was run by hand in places), signed off with `signoff run`:
FAIL, with 29 checks passed and two open. Open: setup, -0.184 ns on one
endpoint of 11,758 (the register read-back, `u_top_regs.part_select[2]` to
`read_stage_word[1]`), and slew on 11 pins at the slow corner (up to
2.765 ns against 2.507 ns), all on the `scan_mode` input port's own net.
Hold is met at every corner, and capacitance, clocks, routing, antennas,
DRC, LVS and IR are met. The own checks pass but flat timing: the
`clk_core` skew across levels is 0.649 ns (limit 0.7 ns; 0.869 ns in run
top-full-fourth), and flat timing has 4 of 16 checks negative (the same
read-back path, the lane buses' input budgets from top to partition at
-0.408 ns, and hold -0.008 ns from partition to top). What changed since
run top-full-fourth is the top's ECO round: it balances the partitions'
clock pins and the clock gates' branches on extracted parasitics, repairs
slew, capacitance, fanout and hold, and runs twice, the second time on the
first round's extraction. Every miss is listed in `signoff/pending` with
its figure and cause, and `runs/` records the runs. The RTL is frozen
(below).

## Targets

Figures name the run in runs/ and the commit of the RTL and of the flow that
made it. Sign-off figures are from `signoff run` on that run's layout. The top
of run top-full-fifth was laid out on the views of its own lane, which has
the database and layout of run lane-routed-ninth, so its hierarchy figures
(flat timing, skew) include that lane. In that run both levels were built at
commit 0cd42e6 up to the top's routing stage, the top's finish stage and ECO
rounds at aa32366, and its final extraction at 9e1acda (runs/top-full-fifth.rst).
The later commit ea15802 changes only comments in flow/top_eco.tcl; the commit after it adds a buffer beside
input ports to the ECO round's repair on the extraction and a third round at the top (`ECO_ROUNDS = 3`), which
no full pass has run yet (a third round on run top-full-fifth's database, run top-trial-eco-round-three:
setup -0.126 ns on one endpoint and slew met by sign-off's timing checks, the other checks not run). Commits
5c3f73b and 1c5355f move the clock-gate walk and the gate list, which the tree stage and the ECO round had each
written, into flow/top_clock_gates.tcl; the tree stage rebuilt that run's tree checkpoint byte for byte with them.
Trial runs are named as such.

| target | requirement | measured | run | commit (RTL, flow) |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane +0.356 ns (met); top -0.184 ns (one endpoint, the register read-back); flat across levels -0.184 ns at the top, -0.408 ns from top to partition (`clk_lane`), +0.367 ns inside a partition | lane-routed-ninth (and its rebuild in top-full-fifth), top-full-fifth | 66e64d5, 405a8b1; 66e64d5, 9e1acda |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane +0.026 ns (met); top met at every corner (+0.037 ns fast by the flow's extraction); flat: -0.008 ns from partition to top at the fast corner (both modes) | lane-routed-ninth, top-full-fifth | as above |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.053 / +0.355 ns placed; top +0.231 / +2.248 ns placed, +0.102 ns after repair at global route, +0.008 ns after repair on the global route after the trees | lane-routed-ninth (its placement is byte-identical to lane-routed-eighth's), top-trial-tree-groute | 66e64d5, 405a8b1; 66e64d5, d332fe9 |
| `clk_core` skew across partitions and top | <= 0.7 ns | 0.649 ns at the slow corner (top 3.701 to 4.350 ns, partitions 3.715 to 4.340 ns, first registers within 11 ps), 0.362 ns at the fast one (`make check-clock-skew`, met); lane alone 0.614 ns | top-full-fifth | 66e64d5, 9e1acda |
| `clk_core` insertion delay | <= 5.1 ns | 4.350 ns at the slow corner, 1.921 ns at the fast one (`make check-clock-skew`) | top-full-fifth | 66e64d5, 9e1acda |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check in top-full-second | 66e64d5 |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench in lane-routed-ninth | 66e64d5 |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.124% (1.48 mV); top 0.7265% (8.72 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.693%, lane 3's 0.713%; the merge 0.679%, the parser 0.633%, the clock root 0.590% (`make ir-maps-top`); power 136.19 mW at the top with its partitions, 23.01 mW a lane | lane-routed-ninth, top-full-fifth | 66e64d5, 405a8b1; 66e64d5, 9e1acda |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 55.0% placed; 1:1.12 (open, derivation in the specification) | lane-routed-ninth | 66e64d5, 405a8b1 |
| top utilization and aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.7% placed; 2.48:1; centre region 52.4% placed | top-trial-floorplan | 66e64d5, 6e1f901 |
| outline at RTL freeze | lane at most 750,000 um2, top at most 4,800,000 um2 | lane 749,044 um2; top 4,795,056 um2 | lane-routed-ninth, top-full-second | as above |
| placed instances, SRAMs | about 78,000, 11 | lane 13,672 routed, fill left out; top 40,366 routed in top-full-fifth, fill left out: 95,054 in all with the four partitions; 11 SRAMs | lane-routed-ninth, top-full-fifth | as above |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 548 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | top-full-fifth | 66e64d5, 9e1acda |
| global-route overflow | 0 | lane 7 at the routing stage's route; top 1,904 after the trees and 1,500 at the routing stage (open), which the detailed router resolves (no violation after 9 rounds) | lane-routed-ninth, top-full-fifth (as top-full-fourth) | as above |
| DRC, LVS, antennas, router violations | none | lane: DRC, LVS, antennas and routing pass; top: routing, antennas, DRC and LVS pass | lane-routed-ninth, top-full-fifth | as above |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 (27 of 30 and 19 of 20 before the bench's three new checks) | lane-routed-ninth (lane), sign-off's CI checks at commit e7fd6f7 (top) | 66e64d5, bench 010fb33 |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.3% and 98.0% | as above | as above |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review, integration notes | written (doc/); the specification describes the floorplans, trees, grid and scan as built |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels; three new checks catch the mutant survivors of the merge's enable, port A's memory enable and the record FIFO's room count |
| `make signoff` | ran end to end in clean clones (runs lane-full-first with top-full-first, then top-full-second). Runs top-full-third and top-full-fourth are clean builds by `make signoff` at eight threads, restarted after a stop; run top-full-fifth rebuilt both levels from their floorplans on a cached build folder, with the top's finish stage, ECO rounds and final extraction run by hand (runs/top-full-fifth.rst). In each, the two sign-off runs and the own checks were run by hand with the same commands so that they ended within the session. It ends in failure while any check is open, as it should |
| own checks | pass (run top-full-fifth): deskew latency, four-state reset check (both at the RTL), floorplan and scan checks of both levels, scan shift through all 6 chains of the routed lane and all 34 of the routed top, `clk_core` insertion delay (4.350 ns) and skew across levels (0.649 ns against 0.7 ns); fail: flat timing (4 of 16 checks negative), listed |
| constraints by level and mode | written; early sign-off checks pass on both levels; the hand-off constraints carry the port budgets as figures, one file a mode and corner, checked in plain OpenSTA |
| lane: placement, clock tree, routing, ECO, GDS, views | done; run lane-routed-ninth is SIGNOFF PASS (30 checks), and its rebuilds in runs top-full-third, top-full-fourth and top-full-fifth passed their own sign-off runs again |
| top: placement, clock trees, global routing | the current flow (captures west, AUX log east, density cap, reordered scan, smaller tree buffers, registers at the macros' read pins with their tie cells, far register groups split, clock gates delayed to the free registers' median, repair on a global route after the trees and on the routing stage's own with scaled estimates) built in full in runs top-full-fourth and top-full-fifth, with the same results: overflow after the trees 1,904, 1,500 at the routing stage |
| top: detailed routing, GDS, sign-off | run top-full-fifth: detailed routing to no violation in 9 rounds, antenna rounds, two ECO rounds (clock balancing on extracted parasitics, electrical and hold repair, resizing), GDS, views; sign-off FAIL, 29 checks passed, with hold, capacitance, clocks, routing, antennas, DRC, LVS and IR met, and setup (one endpoint, -0.184 ns) and slew (11 pins on the scan mode port's net) open |
| hand-off views (`make lane-views`, `make top-views`) | GDS, LEF with supply pins, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, constraints per mode and corner, pin order; the top is built from the partition's views alone |
| release 1.0 | not made: it follows closure. A clean `make signoff` at eight threads takes about five hours on run top-full-fifth's stage times (the lane about 40 minutes to its views, the top's stages to its views about 2 hours 20 minutes, 52 minutes of them routing and 46 the two ECO rounds, the own checks about 10 minutes beside the top's sign-off, the lane's sign-off about 15 minutes and the top's about 65 minutes at eight jobs) |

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
  top-full-fifth ends at -0.184 ns on one register read-back path.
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
  routed; the ECO round now takes them again on extracted parasitics (run top-full-fifth: three delay buffers out,
  three in; skew across levels 0.869 to 0.649 ns). The stage masks' `gen_mask[1]` gates and the AUX decoder's gate
  have no delay buffer to give up, and their own subtrees spread their registers by up to 0.45 ns, which now sets
  the top's latest register (4.350 ns) and leaves 51 ps of the skew limit.
- OpenRCX takes each `adjust_rc` factor relative to the last one in the session. The flow extracts the slow,
  typical and fast corners in that order in one session with factors 1.12, 1.00 and 0.88, so the typical corner's
  parasitics have been written at 1.00/1.12 of nominal in every build (the slow and fast corners are right when
  they are the session's first extraction; a second extraction in one session, as the top's second ECO round made,
  scaled the slow corner by 1.12/0.88, fixed in commit 9e1acda). Sign-off extracts for itself and is not touched,
  but the typical hand-off views of both levels (SPEF and Liberty) are about 11% light on wire capacitance. The fix
  (the factor back to 1 after each corner) changes those views and so rebuilds the top from its floorplan; it is
  for the next full pass.
- The ECO round's repair driven by the extraction skipped nets that a port drives, so the `scan_mode` input port's
  own net (37 loads, 0.82 pF of wire) kept 2.765 ns of slew at the slow corner (run top-full-fifth). A third round
  with a buffer beside such a port, tried on that run's database, met slew and took setup from -0.184 to
  -0.126 ns by sign-off's timing checks (run top-trial-eco-round-three); both are in the flow since, not yet
  run in a full pass. The read-back path that remains wants more than resizing.
- At the top alone `clk_lane` reaches no register, so the lane buses' input budgets count from the clock port,
  while in the flat netlist they count from the partitions' registers, about 2.1 ns later at the slow corner. The
  top's hold repair therefore puts up to four delay cells on each lane input, which flat timing then finds too
  slow (-0.421 ns in run top-full-fourth, -0.408 ns in run top-full-fifth).
- Make gives a prerequisite the target-specific settings of the target that asks for it, so every setting that the
  top defines must be defined for the lane too: the top's `ROUTE_CAP_SCALE` reached the lane's routing-stage
  stamp through the top's own checks in run top-full-fourth (fixed in commit 89bf710).
- Over lane 2 the top's grid has almost none of the TopMetal1 straps that it has over the other three
  partitions (one VDD strap against 22 on each of the others, on the grid of the current floorplan and in run
  top-full-second's routed picture), and the top's drop map shows lane 2 as its worst spot (0.759%). The cause in the grid generator has not been traced.
- The hold-buffer count of the top's tree stage fell from about 1,200 to 500 in one trial once the scan
  reordering estimated parasitics before removing its buffers; the cause has not been traced (run
  top-trial-tree-groute).
- The lane's result depends on the thread count; the Makefile pins eight threads. Trials of the top ran at four
  threads up to the tree_groute stage; the routing trials (runs top-trial-route and top-trial-route-repair) went
  on from there at eight, and the finish-stage trial at four.
- Two mutant survivors have no test, because no test through the ports can see them. Without its reset, the
  lane's deskew write enable stays high until the first `clk_lane` edge of a reset, so the word registered just
  before the reset is written once more at address 0, where the reset has put the write address. Either reset
  clears both pointers, so address 0 is the next address written, and the first word after the release
  overwrites it before the write pointer that makes it readable reaches the core side; lane BIST starts only
  after the reset has taken effect and writes every address before it reads one. The second is the top's scan
  enable stuck at 0 in a clock gate's test enable (`scan_en | scan_mode`), which differs from the design only
  while `scan_en` is 1 and `scan_mode` is 0, neither functional mode nor shift; in shift, `scan_mode` alone
  opens the clock gates.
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
| `make signoff` | both levels to their views, the own checks listed in build/own_checks.txt, and sign-off of the lane, then of the top, each recorded in runs/signoff.csv; it fails while any check is open. Runs top-full-third and top-full-fourth ran it in clean clones at eight threads, their sign-off runs and own checks by hand at the end (runs/top-full-fourth.rst) |
| `make lane-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make check-latency`, `make check-xstate` | the deskew latency check (rotations 0 to 3 on every lane) and the four-state reset check |
| `make check-scan-lane`, `make check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make flat-timing`, `make check-clock-skew` | timing across the hierarchy in both modes and at both corners, and `clk_core` skew and insertion delay against 0.7 and 5.1 ns |
| `make ir-maps-lane`, `make ir-maps-top` | drop maps and the figures at the named spots from sign-off's IR results |
| `make top-power-taps` | the top's supply taps for its sign-off configuration |
| `make lane-image`, `make top-image`, `make records` | layout pictures (cells by unit, congestion, wires by layer), and report excerpts and pictures into runs/ |

Stages rerun when the content of their inputs changes. The test command, which
`.ci/run` calls, is

    make ci
