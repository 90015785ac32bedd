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

![The top on its current floorplan, placed, cells coloured by unit (run top-trial-floorplan)](runs/top_trial_floorplan_units.png)

The design is **not signed off**. The lane partition's latest clean build
(run lane-routed-ninth, flow of commit 405a8b1) is **SIGNOFF PASS** (all 30
checks, in a full `signoff run` at commit 469803a with its two stale pending
rows removed): setup +0.356 ns, hold +0.026 ns, electrical, antennas,
clocks, DRC, LVS and IR met. The top's
last full pass is run top-full-second (flow of commit 469ce67), which ended
FAIL with 23 checks passing. Since then the top's floorplan, placement
density, clock tree, scan order and a repair on a global route after the
trees have been judged at global route (runs top-trial-floorplan,
top-trial-tree-order and top-trial-tree-groute), and a trial routed that top
in detail to no router violations (run top-trial-route), but setup there is
-9.729 ns on nets that the routing stage's own global route detoured again.
With the flow's repair on that route before detailed routing, the same top
routes clean to -1.916 ns of setup once extracted (run
top-trial-route-repair). Signed off in full as a trial (run
top-trial-signoff, on the partition views it was laid out on), that top
passes routing, DRC and its own LVS, and stays open on setup (-1.916 ns),
one hold pin (-0.037 ns), slew on 116 pins and capacitance on 41, one
antenna net and 13 clock pins. The finish stage's repair on extracted
parasitics makes the top worse (-2.648, -4.781 and -9.317 ns in three
trials), so the top's finish stage does no repair. A clean `make signoff`
at eight threads (run top-trial-route-cover) rebuilt the lane byte for
byte as run lane-routed-ninth and stopped in the top's routing stage,
whose repair met CUGR guides that miss pins; the fix is in, and that
build had not ended when these figures were written. Every miss
is listed in `signoff/pending` with its figure and cause, and `runs/`
records the runs. The RTL is frozen (below).

## Targets

Figures name the run in runs/ and the commit of the RTL and of the flow that
made it. Sign-off figures are from `signoff run` on that run's layout. The top
of run top-full-second was laid out on the views of run lane-full-first, so its
hierarchy figures (flat timing, skew) include that lane. Trial runs ran at four
threads and were not routed in detail.

| target | requirement | measured | run | commit (RTL, flow) |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane +0.356 ns (met); top on the current flow -1.916 ns (437 endpoints), signed off as a trial on the earlier partition views; last full pass -10.385 ns (784 endpoints); flat across levels -10.992 ns top to partition, -4.563 ns partition to top (last full pass) | lane-routed-ninth, top-trial-signoff, top-full-second | 66e64d5, 405a8b1; 66e64d5, 2ae26e9 (routing) and 6a7bc6f (finish); 66e64d5, 469ce67 |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane +0.026 ns (met); top on the current flow -0.037 ns (fast), one capture macro data pin; last full pass -0.025 ns (slow) and -0.010 ns (fast); flat +0.008 ns partition to top (fast) | lane-routed-ninth, top-trial-signoff, top-full-second | as above |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.053 / +0.355 ns placed; top +0.231 / +2.248 ns placed, +0.102 ns after repair at global route, +0.008 ns after repair on the global route after the trees | lane-routed-ninth (its placement is byte-identical to lane-routed-eighth's), top-trial-tree-groute | 66e64d5, 405a8b1; 66e64d5, d332fe9 |
| `clk_core` skew across partitions and top | <= 0.7 ns | 0.703 ns at the slow corner, 0.340 ns at the fast one (`make check-clock-skew`); lane alone 0.614 ns (sign-off, lane-routed-ninth) | top-full-second | 66e64d5, 469ce67 |
| `clk_core` insertion delay | <= 5.1 ns | 3.946 ns at the slow corner, 1.774 ns at the fast one (`make check-clock-skew`) | top-full-second | 66e64d5, 469ce67 |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check in top-full-second | 66e64d5 |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench in lane-routed-ninth | 66e64d5 |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.124% (1.48 mV); top 0.759% (9.10 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.721%, lane 3's 0.749%; the merge 0.680%, the parser 0.652%, the clock root 0.598% (`make ir-maps-top`); power 148.3 mW at the top, 23.01 mW a lane | lane-routed-ninth, top-full-second | 66e64d5, 405a8b1; 66e64d5, 469ce67 |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 55.0% placed; 1:1.12 (open, derivation in the specification) | lane-routed-ninth | 66e64d5, 405a8b1 |
| top utilization and aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.7% placed; 2.48:1; centre region 52.4% placed | top-trial-floorplan | 66e64d5, 6e1f901 |
| outline at RTL freeze | lane at most 750,000 um2, top at most 4,800,000 um2 | lane 749,044 um2; top 4,795,056 um2 | lane-routed-ninth, top-full-second | as above |
| placed instances, SRAMs | about 78,000, 11 | lane 13,672 routed, fill left out; top 40,328 routed in top-full-second, the four partitions among them: 95,016 in all with this lane; 11 SRAMs | lane-routed-ninth, top-full-second | as above |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 548 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | top-full-second | 66e64d5, 469ce67 |
| global-route overflow | 0 | lane 7 at the routing stage's route; top 3,998 after the trees (open); 2,240 after the trees and 2,352 at the routing stage in the trials, which the detailed router resolves | lane-routed-ninth, top-full-second, top-trial-tree-groute, top-trial-route | as above |
| DRC, LVS, antennas, router violations | none | lane: DRC, LVS, antennas and routing pass; top on the current flow: routing and DRC pass, its own LVS has no short (the partition's inside is open: the trial's partition GDS has no sign-off run of its own), 1 antenna net (ratio 217 against 200); last full pass: router 1,086, antennas 483 nets, LVS 57 shorts, DRC 113 markers | lane-routed-ninth, top-trial-signoff, top-full-second | as above |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 (27 of 30 and 19 of 20 before the bench's three new checks) | lane-routed-ninth (lane), sign-off's CI checks at commit e7fd6f7 (top) | 66e64d5, bench 010fb33 |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.3% and 98.0% | as above | as above |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review, integration notes | written (doc/); the specification describes the floorplans, trees, grid and scan as built |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels; three new checks catch the mutant survivors of the merge's enable, port A's memory enable and the record FIFO's room count |
| `make signoff` | ran end to end in clean clones (runs lane-full-first with top-full-first, then top-full-second); a clean run at commit 6a7bc6f rebuilt the lane byte for byte as run lane-routed-ninth and stopped in the top's routing stage (run top-trial-route-cover); with the fix of commits 96e4730 and c92b71f it was started again and had not ended when these figures were written; it ends in failure while any check is open, as it should |
| own checks | pass: deskew latency, four-state reset check, floorplan and scan checks of both levels, scan shift through all 34 chains of the routed top of run top-full-second; fail: clock skew across levels (0.703 ns against 0.7 ns) and flat timing (listed) |
| constraints by level and mode | written; early sign-off checks pass on both levels; the hand-off constraints carry the port budgets as figures, one file a mode and corner, checked in plain OpenSTA |
| lane: placement, clock tree, routing, ECO, GDS, views | done; run lane-routed-ninth is SIGNOFF PASS (30 checks), in a full sign-off run at commit 469803a once the two stale pending rows went |
| top: placement, clock trees, global routing | the current flow (captures west, AUX log east, density cap, reordered scan, smaller tree buffers, registers at the macros' read pins, repair on a global route after the trees and on the routing stage's own) judged in runs top-trial-floorplan, top-trial-tree-groute and top-trial-route-repair; overflow after the trees 2,240, 2,352 at the routing stage |
| top: detailed routing, GDS, sign-off | last full pass and sign-off in run top-full-second on the earlier flow: FAIL with 23 checks passing. On the current flow, the trials' routed top (run top-trial-route-repair) signed off as a trial: FAIL with 22 checks passing, routing, DRC and the top's own LVS among them; open on setup, hold, slew, capacitance, one antenna net and clock-pin slew, and on the checks that need the partition's own sign-off run (run top-trial-signoff) |
| hand-off views (`make lane-views`, `make top-views`) | GDS, LEF with supply pins, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, constraints per mode and corner, pin order; the top is built from the partition's views alone |
| release 1.0 | not made: it follows closure. By the stage times of this session's runs a full `make signoff` at eight threads takes about nine hours (the top's routing stage about 2 h with its three antenna rounds, its finish repair with the reroute about 1 h, its sign-off about 100 minutes, the lane with its sign-off about 1.5 h) |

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

- The top routes clean in detail (no router violation after 22 rounds, run top-trial-route), but its global
  routes still overflow (2,352 at the routing stage): the strip ends near 69% full on average and 75 to 90% in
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
  extracted ones stops it (EST-0104). The top's finish stage therefore does no repair.
- The lane's resizing ECO round stopped on the routed top at the first move of its setup repair (signal 11 in
  OpenROAD's global-router callback `GlobalRouter::addDirtyNet`; run top-trial-route): the callback met a
  global router that had never been set up on that database. Started in incremental mode before the round
  (`FINISH_REROUTE = incremental`), the router is set up and the round runs to its end on the top (run
  top-trial-finish-incremental); whether it helps the top without the finish repair is being tried.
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
- The top's own clock tree spreads about 1 ns at the tree stage's estimate (0.68 ns at sign-off in run
  top-full-second), between gated register-file branches and free branches near the root. Buffers in front of
  the early leaves narrowed the leaves' arrivals from 0.88 to 0.62 ns, but the stage then crashed in the
  electrical repair after it (run top-trial-tree-order), so the flow does not balance the tree.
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
| `make signoff` | both levels from a clean checkout to their views, the project's own checks with each result in build/own_checks.txt, and sign-off in full on both levels; it takes hours and runs outside CI |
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
