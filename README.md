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

## Targets

The current release is release 1.0, commit 3caa993 (RTL 66e64d5). Run
release-1.0 built it with one `make signoff` at eight threads in a clean clone
of that commit, and both levels are **SIGNOFF PASS**. The figures are from that
run unless a row names another. Sign-off figures come from `signoff run` on its
layout, placed and global-route figures from the flow's own reports of the same
build.

| target | requirement | measured | run |
| --- | --- | --- | --- |
| setup WNS, every mode, slow corner | >= 0 ns | lane +0.356 ns, top +0.053 ns; flat across levels +0.053 ns at the top, +1.072 ns top to partition, +2.814 ns partition to top, +0.367 ns inside a partition | release-1.0 |
| hold WNS, every mode and corner | >= 0 ns | lane +0.026 ns, top +0.036 ns (fast); flat +0.029 ns partition to top and inside a partition (fast, both modes) | release-1.0 |
| placed setup, slow corner, 5% OCV | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.449 / +0.199 ns; top +0.286 / +2.941 ns placed, +0.103 ns at global route, +0.069 ns after the trees | release-1.0 |
| `clk_core` skew across levels (`clock_skew_levels`) | 0.861 ns against 0.7 ns on main's top (run rtl-cut-guides); 1.200 ns in run release-1.2 | the capture macro's clock at 3.921 ns earliest, lane 2's read registers at 4.783 ns latest; the partitions' own spread is 0.680 ns, so the top's registers and macros would have to fall within 0.02 ns of the partitions' first and last; the ECO round balances the partitions' pins and the gates' means, not the top's extremes (run top-trial-skew) |
| `clk_core` insertion delay | <= 5.1 ns | 4.355 ns slow, 1.917 ns fast | release-1.0 |
| deskew latency | <= 8 core cycles | 7 at every rotation on every lane | release-1.0 |
| throughput, words per 1,000 lane words | 1,000 | 1,000 | release-1.0 |
| static IR drop, power virus | lane 0.64%, top 0.96% | lane 0.124% (1.48 mV); top 0.7267% (8.72 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; the two levels added 0.693% at lane 0's macros, 0.713% at lane 3's; merge 0.679%, parser 0.635%, clock root 0.590%; 136.23 mW with the partitions, 23.01 mW a lane | release-1.0 |
| partition utilization, aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 55.0% placed; 1:1.12 (open) | release-1.0; lane-trial-turned, top-trial-column |
| top utilization, aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.5% placed, centre region 55.9%; 2.48:1 | release-1.0 |
| outline at RTL freeze | lane <= 750,000 um2, top <= 4,800,000 um2 | 749,044 um2, 4,795,056 um2 | release-1.0 |
| placed instances, SRAMs | about 78,000, 11 | lane 13,672, top 40,437 (routed, no fill); 95,125 in all; 11 SRAMs | release-1.0 |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 284 (6 chains), top 549 to 550 (10); all 34 chains of the routed top shift | release-1.0 |
| global-route overflow | 0 | lane 7; top 1,904 after the trees, 1,500 at the routing stage (open); detailed routing clean after 9 rounds (23,179 after the first) | release-1.0 |
| DRC, LVS, antennas, router | none | none at either level | release-1.0 |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | lane 29 of 30 and 20 of 20, top 29 of 30 and 20 of 20; lane 30 of 30 with the reset_lane check (sign-off's checks on commit d078f82, lines 99.2%, branches 99.0%) | release-1.0 |
| line and branch coverage | 90% | lane 99.2% and 99.0%, top 98.3% and 98.0% | release-1.0 |

Main's default build lies between releases, and release 1.0 is rebuilt
from its commit 3caa993 with `make signoff`. Release 1.2 was built once, by
run release-1.2 from a clean clone of commit c4bb3f9 at eight threads. Its
lane repeats release 1.0's byte for byte and is SIGNOFF PASS (30 checks, the
lock compared). Its top has the read-back trunk (0.139 ns of common-path
credit, +0.655 ns on the path that set release 1.0's +0.053 ns) and the
TopMetal1 straps over all four partitions, and flat timing passes in every
mode and corner. It is not a release: `clk_core` skew across levels is
1.200 ns against 0.7 ns, the top's sign-off is SIGNOFF FAIL on three
electrical and clock items (29 checks passed), and the release bar was not
run (runs release-1.2 and top-trial-skew).

Since then main's RTL repairs thirteen faults found by simulation at the
ports, D1 to D11, E1 and E2 in the design review: the aligner's lock after an
error run and the descrambler's line count under enhanced framing (lane),
the AUX sync end, the merge's hunt after a lane reset, its timeout, drain
restart, acceptance per lane word and lock on short lines, and its hold on
the closing BS of an enhanced-framing pair, with the lanes' `lane_valid`
in any pattern (E1), its lock end at a word that follows words lost to a
full deskew buffer (E2), the capture's post-trigger count and late arm,
and vblank after SR. Each has a bench test that failed before its repair;
E1's limit after a lane reset is stated in the interface specification. On
commit 289e407 sign-off's design, bench, coverage and mutation checks pass
at the top (lines 98.66%, branches 98.38%, mutants 29 of 30 and 19 of 20),
and the lane, whose RTL and layout inputs are those of commit 9e6ce44, is
**SIGNOFF PASS** on commit ceb8801 (30 checks, the lock compared; setup
+0.085 ns, hold +0.044 ns, 23.59 mW; run rtl-eco-layout, which rebuilt
both levels from an empty cache).

The repaired top is laid out in the outline frozen with the RTL
(3,437.76 x 1,394.82 um, 4,795,056 um2, 54.7% of the free area placed) but
not signed off. Run rtl-cut-guides routed it, with its route guides cut
into pieces before each detailed route (commit 4b097c4), in 53 minutes at
twelve threads, and its ECO stage ended at +0.008 ns setup and +0.016 ns
hold on the flow's extraction. Sign-off of that top met setup and hold
(+0.0076 ns and +0.0157 ns) and static IR under the power-virus load
(0.32% on VDD, 0.31% on VSS). Of its checks that ended, the only miss
was slew at the scan_mode port's 3 mm net (up to 2.882 ns against
2.507 ns), beside pending rows under which nothing failed any more; it
was stopped before its DRC, LVS and record ended. The finish stage's last
step (commits 4d63bbe and a2bca06) chains buffers along such a net. The
top built with it is the one that the tables below describe; the section
headed Main's top gives its figures and what was run on it. That top has
no sign-off yet. Sign-off of commit 4d63bbe's top, whose chain hung every
buffer on the port buffer's net, ended SIGNOFF FAIL: DRC passed, setup
+0.0067 ns and hold +0.0160 ns, 52.66 mW; slew missed on 2 pins, three
pending rows had nothing under them, and lvs and levels failed because
that clean clone held no sign-off of the lane's GDS (the lane was signed
off in another clone), which `make signoff` runs first in the same build.
The last top layout that went through a complete sign-off is run
release-1.2's (commit c4bb3f9).

## Main's top

Figures of run rtl-cut-guides: the top of commit a2bca06 where a row says
so, of commit 4d63bbe's top otherwise (sign-off in a clean clone of
4d63bbe holding that build, whose layout differs only in the slew chain's
links). Own checks ran with `make THREADS=3` or `THREADS=4` in clean
clones holding the build.

| target | requirement | measured |
| --- | --- | --- |
| setup WNS, slow corner | >= 0 ns | +0.0076 ns sign-off (commit 4b097c4's top); +0.006 ns on the flow's extraction for commit a2bca06's top |
| hold WNS, every corner | >= 0 ns | +0.0157 ns sign-off (commit 4b097c4's top); +0.016 ns on the flow's extraction for commit a2bca06's top |
| electrical slew, slow and typical corners | <= 2.507 ns | 2 pins over at the slow corner, up to 2.634 ns (commit 4d63bbe's top, sign-off); commit a2bca06's top not yet signed off (open) |
| `clk_core` skew across levels (`clock_skew_levels`) | 0.861 ns against 0.7 ns on main's top (run rtl-cut-guides); 1.200 ns in run release-1.2 | the capture macro's clock at 3.921 ns earliest, lane 2's read registers at 4.783 ns latest; the partitions' own spread is 0.680 ns, so the top's registers and macros would have to fall within 0.02 ns of the partitions' first and last; the ECO round balances the partitions' pins and the gates' means, not the top's extremes (run top-trial-skew) |
| `clk_core` insertion delay | <= 5.1 ns | 4.783 ns slow, 2.116 ns fast |
| static IR drop, power virus, top | 0.96% | 0.32% VDD (3.80 mV), 0.31% VSS, at the five supply taps |
| flat timing across the hierarchy | no negative slack | none in 16 checks (`make flat-timing`) |
| scan shift | every chain | every chain of the routed top shifts (`make check-scan-top`) |
| outline at RTL freeze | <= 4,800,000 um2 | 4,795,056 um2 |
| global-route overflow | 0 | 2,910 after the trees, 2,713 at the routing stage (open); detailed routing clean after 9 rounds |
| routing, antennas (sign-off) | none | none (commit 4d63bbe's top) |
| DRC, LVS | none | DRC none (commit 4d63bbe's top); LVS not judged: that sign-off's clone held no sign-off of the lane's GDS (open) |

Main's flow is commit c4bb3f9's with the read registers
unbuffered before they move to their macro pins, the ECO stage's trial
buffer found by its gate, `make signoff RELEASE=1` mended, scan chains of
up to 600 flops (the repaired top has 5,895), the lane ECO's setup repair
inside the global router's incremental mode, clock leaves over 0.20 ns of
slow-corner slew sized up in the top's ECO round, the top placed at a
density of 0.55 with a cap of 0.72 (commit 9514c83), the lane's ECO round
splitting signal nets over 290 fF (commit 9e6ce44), the top's tree and
routing stages routing again every net whose guides miss a pin (commit
08e155a) and repairing on placement estimates inside the global router's
incremental mode (commits f70ffd6 and ed0acbe) without buffering (commit
4cac7cb), and the top's ECO round moving loads ahead of hold delay cells
on paths that miss setup (commit e83a7fd), and that round's repair_design
with the delay cells marked dont-use and the timing graph built again after
it (commits ceb8801 and 01e48c7), and the top's core held at the outline
frozen with the RTL (commit 1d544d8), the top's route guides cut into
pieces of at most seven gcells before each detailed route (commit
4b097c4), and a last finish step on the top that chains buffers along
long nets over the slew limit (commits 4d63bbe and a2bca06). The release
notes give each
release's history and how to rebuild it.

## Open

The first two items after the partition aspect stand in `signoff/pending`
(`top_groute_overflow`, `clock_skew_levels`), with the top's slew at the slow corner in both modes; the next two are
release 1.2's findings, and the last is the repaired top's sign-off. Under
the rows of release 1.2's top for the top's capacitance and clock-pin
slew, and under the setup row of commit de023f9's top, nothing fails on
main's top (sign-off of commit 4d63bbe's top), and they are removed.

| item | figure | cause |
| --- | --- | --- |
| partition aspect (`lane_aspect`) | 1:1.12 against about 1:1.4 | on a 1:1.4 partition the top's global route overflowed 11,495 to 35,259 times before the trees (557 for release 1.0), because the region above the row lost a quarter of its height (runs lane-trial-turned, top-trial-column) |
| top global-route overflow (`top_groute_overflow`) | 2,910 after the trees and 2,713 at the routing stage on main's top (runs rtl-frozen-outline and rtl-cut-guides); 2,019 and 1,909 in run release-1.2, 1,904 and 1,500 in run release-1.0; against 0 | the region above the row is about 69% full in release 1.2, 75 to 90% in its middle rows, and main's top places at 54.7% in the same outline; the detailed router resolves it (main's top: none after its ninth round, sign-off's routing check passes) |
| `clk_core` skew across levels (`clock_skew_levels`) | 0.861 ns against 0.7 ns on main's top (run rtl-cut-guides); 1.200 ns in run release-1.2 | the capture macro's clock at 3.921 ns earliest, lane 2's read registers at 4.783 ns latest; the partitions' own spread is 0.680 ns, so the top's registers and macros would have to fall within 0.02 ns of the partitions' first and last; the ECO round balances the partitions' pins and the gates' means, not the top's extremes (run top-trial-skew) |
| top electrical slew at the slow corner, both modes (`dptrg_top:electrical`) | commit 4d63bbe's top: 2 pins over, the slew chain's far buffers at 2.634 and 2.621 ns against 2.507 ns; commit 4b097c4's top: 23 pins up to 2.882 ns (16 at the typical corner, 2.539 ns) | the scan_mode port's 3 mm net; commit a2bca06 links the chain's buffers in series, and that top's sign-off has not run |
| read-back common-path credit (H1) | 0.139 ns (+0.655 ns on release 1.0's worst path, +0.105 ns at the read-back's worst endpoint) | the tree builder split the register file's trunk at its output |
| unused select bits (H5) | 552 `STAGE_MASK` flops | only 59 of 128 condition bits exist at `COMPARATORS` = 8; left for an area release |
| repaired top signed off | main's top (commit a2bca06's layout) has no full sign-off: commit 4d63bbe's top, which differs in the slew chain's links, passed DRC and every other check except slew, LVS and levels (the last two because its clone held no sign-off of the lane's GDS) and the three pending rows with nothing under them, since removed | the routing stage took 53 minutes once the guides were cut (commit 4b097c4), and the session's time ran out before a sign-off of the final layout |

Release 1.2's straps over every partition (H2) took the top's worst drop
from 0.7267% at lane 2 in run release-1.0 to 0.6531% at lane 1 (run
release-1.2). The known weaknesses list the smaller margins and the flow's untraced behaviour
with their causes.

## Status

| item | state |
| --- | --- |
| release 1.0 | done: commit 3caa993, run release-1.0, SIGNOFF PASS at both levels |
| release 1.1 floorplan (partition at 1:1.4) | not adopted (runs lane-trial-turned, top-trial-column) |
| H1 read-back clock trunk | built (commit 8e3caf7, run release-1.2): common-path credit 0.139 ns; skew across levels open |
| H2 TopMetal1 straps over every partition | built (commit 1b045be, run release-1.2): 43 straps over each partition, the floorplan check counts them |
| H3 short README, release notes and known weaknesses | done |
| H4 release 1.1 floorplan out of the flow | done (commit c7a274c; commit 3436bba holds it) |
| H5 unused select bits | done: listed in the known weaknesses, not changed |
| release 1.2 run | built by run release-1.2 (commit c4bb3f9); not a release: skew across levels 1.200 ns, the top's sign-off SIGNOFF FAIL on clocks and electrical, release bar not run |
| RTL repairs D1 to D11, E1 and E2 | done in the RTL, each with a bench test that failed before the repair; sign-off's function checks pass at both levels (top on commit 289e407: mutants 29 of 30 and 19 of 20, lines 98.7% and branches 98.4%; lane 30 of 30 and 20 of 20 on commit 16fe93e, lines 99.2% and branches 99.0%); lane SIGNOFF PASS on commit ceb8801 (run rtl-eco-layout) and again on commit 4b097c4 (run rtl-cut-guides, 29 checks); the top in the frozen outline is routed, through its ECO stage and its views (run rtl-cut-guides), and its full sign-off is open |
| interface specification gaps (fourteen rules) | done (commits 8fc41e5, 070aed4, 6087c6e); two were written narrower than asked, as the known weaknesses say |
| pending rows keyed by item | done (commit d7127e2): the top's release 1.2 misses name their electrical and clock items |
| top outline at RTL freeze | done (commit 1d544d8): the top's core is 365 rows tall, the die 4,795,056 um2 against at most 4,800,000 (floorplan of run rtl-frozen-outline) |
| latency fault | done (commit edff939): the planted stages apply to the current merge, and sign-off's fault check passes 3 of 3 (`signoff run --only faults` on that commit) |
| top routing time | done (commit 4b097c4): guides cut into pieces of at most seven gcells before each detailed route; the top's routing stage took 3,179 s at twelve threads (run rtl-cut-guides) |
| top setup and hold | met on main's top: ECO stage +0.008 / +0.016 ns on the flow's extraction, sign-off +0.0076 / +0.0157 ns (commit 4b097c4's top); the setup row is removed |

The documents are in doc/: the interface specification, the design
specification, the design review, the integration notes, the release notes and
the known weaknesses. The runs' table and records are in runs/.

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
| `make signoff` | both levels to their views, the own checks listed in build/own_checks.txt, and sign-off of the lane, then of the top, each recorded in runs/signoff.csv; it fails while any check is open. About 4 hours at eight threads. `RELEASE=1` applies sign-off's release bars too |
| `make lane-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make check-latency`, `make check-xstate` | the deskew latency check (rotations 0 to 3 on every lane) and the four-state reset check |
| `make check-scan-lane`, `make check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make flat-timing`, `make check-clock-skew` | timing across the hierarchy in both modes and at both corners, and `clk_core` skew and insertion delay against 0.7 and 5.1 ns |
| `make ir-maps-lane`, `make ir-maps-top` | drop maps and the figures at the named spots from sign-off's IR results |
| `make top-power-taps` | the top's supply taps for its sign-off configuration |
| `make lane-image`, `make top-image`, `make records RUN=NAME` | layout pictures (cells by unit, congestion, wires by layer), and the run's report excerpts (runs/excerpts/NAME/) and pictures, named after the run, into runs/ |

Stages rerun when the content of their inputs changes. The test command, which
`.ci/run` calls, is

    make ci
