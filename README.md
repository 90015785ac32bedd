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

![Top routed with its four lane partitions (run top-full-second)](runs/top_final.png)

The design is **not signed off**. `make signoff` has run end to end twice
(runs lane-full-first with top-full-first, commit d43044b, and
top-full-second, commit 469ce67): both levels were built from a clean clone to
GDS and their views, the project's own checks ran, and `signoff run` ran in
full on each level. Since then the lane partition has been built again with
scaled estimates and the full repair on extracted parasitics (run
lane-routed-fifth, commit 214e61b): its sign-off ends OPEN with 29 checks
passing and only electrical open. The top's sign-off of run top-full-second
ended FAIL with 23 checks passing: levels failed because the partition's
sign-off report beside it said FAIL (a run spoiled by a dry run, see the run's
record), and routing, antennas, DRC, LVS, slack, clock slew and electrical are
open, each on a listed row. No top has yet been routed on the
lane-routed-fifth views. Both levels' placements are within 5% of the period
at the slow corner. Every miss is listed in `signoff/pending` with its figure
and cause, and `runs/` records the runs. The RTL is frozen (below).

## Targets

Figures name the run in runs/ and the commit of the RTL and flow that made it.
Sign-off figures are from `signoff run` on that run's layout. The top of run
top-full-second was laid out on the views of run lane-full-first, so its
hierarchy figures (flat timing, skew) include that lane, not lane-routed-fifth.

| target | requirement | measured | run | commit (RTL, flow) |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane +0.198 ns (met); top -10.385 ns (784 endpoints, routed wires without repair); flat across levels -10.385 ns at the top, -10.992 ns top to partition, -4.563 ns partition to top, -1.490 ns inside the lane-full-first partition | lane-routed-fifth, top-full-second | 66e64d5, 214e61b; 66e64d5, 469ce67 |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane +0.055 ns (met); top -0.025 ns (slow, a capture macro data pin) and -0.010 ns (fast, one capture macro data pin); flat +0.008 ns partition to top (fast) | lane-routed-fifth, top-full-second | as above |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.524 / +1.280 ns placed, +0.101 / +0.551 ns at global route; top +0.217 / +2.996 ns placed (met), -1.508 / +2.978 ns after repair at global route | lane-routed-fifth, top-full-second | as above |
| `clk_core` skew across partitions and top | <= 0.7 ns | 0.703 ns at the slow corner (top 3.243 to 3.923 ns, partitions 3.288 to 3.946 ns), 0.340 ns at the fast one (`make check-clock-skew`); lane alone 0.706 ns (sign-off, lane-routed-fifth) | top-full-second | 66e64d5, 469ce67 |
| `clk_core` insertion delay | <= 5.1 ns | 3.946 ns at the slow corner, 1.774 ns at the fast one (`make check-clock-skew`) | top-full-second | 66e64d5, 469ce67 |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check in top-full-second | 66e64d5 |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench in lane-routed-fifth, top-full-second | 66e64d5 |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.133% (1.59 mV, VDD); top 0.759% (9.10 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.721%, lane 3's 0.749%, the merge 0.679% (`make ir-maps-top`); power 148.3 mW at the top, 22.99 mW a lane | lane-routed-fifth, top-full-second | as above |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 54.6% placed; 1:1.12 (open) | lane-routed-fifth | 66e64d5, 214e61b |
| top utilization and aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.8% placed; 2.48:1; centre region 52.2% placed | top-full-first (the same placement in top-full-second) | 66e64d5, d43044b |
| placed instances, SRAMs | about 78,000, 11 | lane 13,476 routed (lane-routed-fifth); top 40,328 routed, the four partitions among them, with partitions of 13,306 (lane-full-first): 93,548 in all; 11 SRAMs | lane-routed-fifth, top-full-second | as above |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 548 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | top-full-second | 66e64d5, 469ce67 |
| global-route overflow | 0 | lane 63 at global route, 17 at the routing stage's route; top 1,732 and 3,998 (open) | lane-routed-fifth, top-full-second | as above |
| DRC, LVS, antennas, router violations | none | lane: DRC, LVS, antennas and routing pass; top: router 1,086 after four rounds, antennas 483 nets, LVS 57 shorts, DRC 113 markers on 7 rules | lane-routed-fifth, top-full-second | as above |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | lane-routed-fifth, top-full-second (sign-off) | 66e64d5 |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.1% and 97.9% | lane-routed-fifth, top-full-second (sign-off) | 66e64d5 |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review | written (doc/) |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels, 24 of 24 |
| `make signoff` | ran end to end in clean clones (runs lane-full-first and top-full-first; then top-full-second, whose own checks and top sign-off were run by their make targets and the Makefile's command after a Makefile fault, since fixed, made make rebuild the lane; runs/top-full-second.rst); it ends in failure while any check is open, as it should |
| own checks | pass: deskew latency (7 cycles, rotations 0 to 3), four-state reset check, floorplan and scan checks of both levels (utilization lane 54.6%, top 52.8% placed), scan shift through all 34 chains of the routed top and six of the lane; fail: clock skew across levels (0.703 ns against 0.7 ns) and flat timing (listed in signoff/pending) |
| constraints by level and mode | written; early sign-off checks pass on both levels |
| lane: placement, clock tree, routing, GDS, views | done; sign-off ends OPEN with 29 checks passing, setup, hold, clocks, routing, LVS and DRC met, electrical (21 slew and 10 capacitance pins) listed (runs/lane-routed-fifth.rst) |
| top: placement, clock trees, routing, GDS, timing views | done on the views of run lane-full-first; placement within the trial bound (+0.217 ns); partition clocks delayed to the top's; four rounds of detailed routing; no repair on extracted parasitics (runs/top-full-second.rst); not yet routed on the lane-routed-fifth views or with the scan input buffers (a trial was stopped in routing, runs/top-trial-new-lane.rst) |
| top: sign-off | run top-full-second ended FAIL with 23 checks passing, lock included; open: slack, electrical, clock slew, antennas, routing, DRC, LVS, each on a listed row; levels failed, since the partition report beside it was that of a lane sign-off spoiled by a dry run (its fault check ran make under the dry-run flag); the partition's own recorded run (lane-routed-fifth) ends OPEN, so levels stays open in any case |

## RTL freeze

The RTL was frozen at commit 4733e22 (the top's last change then was 80a2313). Since then two changes were made,
each with its reason from a report: commit 562eded registers the top's register read-back in two steps and
selects each lane's read data into a register beside its partition, because the placed and globally routed
reports of run top-routed-first had their worst `clk_core` paths there (stage configuration registers through
3 ns of wire to the read-back multiplexer, and the lane select register to the lane read data across the die);
commit 66e64d5 registers the merge's high-water bits beside the lane levels they are decoded from, because the
placed report of run top-routed-second had its worst paths through that decode. The bench, four-state and
latency checks, coverage (98.1% lines, 97.9% branches) and mutants (27 of 30, control 19 of 20) pass on both.
The RTL has not changed since 66e64d5, and the runs lane-full-first, top-full-first, top-full-second and
lane-routed-fifth are of it. Coverage runs
in CI, and an RTL change needs a reason from a report, a review finding or a failing test. At the last runs:

| level | die (um) | core (um) | utilization, the plan's definition |
| --- | --- | --- | --- |
| `dptrg_lane` | 822.24 x 910.98 | 803.04 x 895.86 (1:1.12) | 51.8% at the floorplan, 54.6% placed in run lane-routed-fifth (cells and macros over the core) |
| `dptrg_top` | 3437.76 x 1394.82 | 3418.56 x 1379.70 (2.48:1) | 49.0% at the floorplan, 52.8% placed (the top's own cells and macros over the core less partitions, channels and keep-out) |

## Known weaknesses

- The lane's open electrical items are the macros' address and BIST address pins, whose Liberty limit is
  0.595 ns at the slow corner (1.097 ns on BIST address bit 3 of both macros), and registers or buffers that
  drive the nets across the macro band (up to 412 fF against 300 fF). The band crossing is inherent to the
  floorplan (each macro has both ports on one edge); fencing the lane side into the south band raised the
  global-route overflow from 10 to 7,134 (run lane-trial-fence).
- The lane's result depends on the thread count: the same settings with a hold-only finish met setup at four
  threads and missed by 0.764 ns at eight (run lane-routed-fifth). The Makefile pins eight threads and keeps the
  full repair on extracted parasitics, which met setup and hold at eight.
- No top has yet been routed on the lane-routed-fifth views, with the scan input port buffers (commit bf96f13)
  or with the far-register clock buffers (commit adaca3d); the top's figures here are from the flow of commit
  469ce67 on the lane-full-first views, whose partition still has its setup miss (-1.490 ns inside). A top
  with all of these (run top-trial-new-lane, stopped in routing) placed at +0.158 ns, but overflowed 2,407
  times at global route and 6,088 times after the tree, against 1,732 and 3,998 in run top-full-second.
- The top's routing is the top's first problem: global-route overflow rises from 1,732 before the clock tree to
  3,998 after it, when the clock nets and 2,782 hold buffers join the strip, and single nets detour far (a
  register-file output drives 2.4 pF at sign-off). The top has no timing or electrical repair between that
  global route and sign-off. The finish stage's repair on extracted parasitics, tried on the routed top of run
  top-routed-second, took setup from -18.255 to -6.671 ns and left 2,635 router violations.
- With the partitions' clock pins delayed (run top-full-second), skew across levels is 0.703 ns, set by the top's
  own tree (0.68 ns between its gated register-file branches and its free ones) and the partition's (0.58 ns);
  a longer buffer distance in the top's tree did not narrow it (run top-trial-tree-distance). Paths from the
  partitions into the merge lost their setup margin with the later partition clock (-4.563 ns, over detoured
  routed wires).
- The top's placement still leaves the congestion hottest at the high capture macro's pin edge and in the east
  of the strip; a lower placement density (0.56) lowered the overflow before the tree and raised it after.
- Synthesis merges the four lane strobe registers into one flop that drives all four partitions and the merge's
  own in-flight count (runs/top-trial-tree.rst).
- Mutant survivors with no test: the lane's deskew write enable without reset (one write to address 0 that the
  first word after a reset overwrites), a memory enable that port A never uses while writing is off, a scan
  enable into one clock gate's test pin, one bit of the record FIFO's room count that only four records
  arriving in one cycle reach, and the merge's enable term, whose effect while locked the specification did not
  define until this pass.
- A dry run of the sign-off target (`make -n signoff`) runs its recipe, because the recipe calls make; it is not
  a safe way to preview a full pass.
- The scan shift benches of the two levels repeat most of their lines; the SRAM port stubs of the scan check
  repeat their common pins.

## Building

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6d), Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout with its
Python module, Verilator, Icarus Verilog, Python 3 and ImageMagick's
`convert`, and the IHP SG13G2 kit under `$PDK_ROOT` with OpenROAD-flow-scripts'
IHP platform under `$FLOW_HOME`.

| command | does |
| --- | --- |
| `make lane-finish`, `make top-finish` | one level to its routed database, GDS and timing views, stage by stage under build/LEVEL/ |
| `make lane-place`, `make top-groute`, ... | one stage of one level, with its checkpoint |
| `make lane-views`, `make top-views` | the hand-off views under build/views/LEVEL/: GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, pin order |
| `make signoff` | both levels from a clean checkout to their views, the project's own checks with each result in build/own_checks.txt, and sign-off in full on both levels; it takes hours and runs outside CI |
| `make lane-check`, `make top-check` | the floorplan and scan check of the placed level |
| `make check-latency`, `make check-xstate` | the deskew latency check (rotations 0 to 3 on every lane) and the four-state reset check |
| `make check-scan-lane`, `make check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make flat-timing`, `make check-clock-skew` | timing across the hierarchy in both modes and at both corners, and `clk_core` skew and insertion delay against 0.7 and 5.1 ns |
| `make ir-maps-lane`, `make ir-maps-top` | drop maps and the figures at the named spots from sign-off's IR results |
| `make top-power-taps` | the top's supply taps for its sign-off configuration |
| `make records` | report excerpts and pictures into runs/ |

Stages rerun when the content of their inputs changes. The test command, which
`.ci/run` calls, is

    make ci
