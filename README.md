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

![Top routed with its four lane partitions (run top-full-first)](runs/top_final.png)

The design is **not signed off**. `make signoff` has run end to end (runs
lane-full-first and top-full-first, commit d43044b): both levels were built
from a clean clone to GDS and their views, the project's own checks ran, and
`signoff run` ran in full on each level. The lane partition's run ends OPEN
(25 checks pass, its misses listed); the top's ends FAIL only on a pending row
that no longer failed (the partition LEF row, now removed; `--only macros`
then passes), with its other misses OPEN and listed. Both levels' placements
are within 5% of the period at the slow corner. Every miss is listed in
`signoff/pending` with its figure and cause, and `runs/` records the runs.
The RTL is frozen (below).

## Targets

Figures name the run in runs/ and the commit of the RTL and flow that made it.
Sign-off figures are from `signoff run` on that run's layout. The lane of run
lane-full-first is, figure for figure, the lane of run lane-routed-third.

| target | requirement | measured | run | commit (RTL, flow) |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane -1.490 ns (`clk_lane`, 3 endpoints; `clk_core` passes); top -15.831 ns (669 endpoints, routed wires without repair); flat across levels -15.831 ns at the top, -2.367 ns top to partition, +2.371 ns partition to top | lane-full-first, top-full-first | 66e64d5, d43044b |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane passes (+0.029 ns, fast); top -0.060 ns (slow, capture macro data pins) and -0.007 ns (fast); flat -0.040 ns partition to top (fast) | lane-full-first, top-full-first | 66e64d5, d43044b |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.619 / +1.545 ns placed, +0.318 / +1.157 ns at global route; top +0.217 / +2.996 ns placed (met), -1.508 / +2.978 ns after repair at global route | lane-full-first, top-full-first | 66e64d5, d43044b |
| `clk_core` skew across partitions and top | <= 0.7 ns | 1.212 ns at the slow corner (top 3.222 to 3.890 ns, partitions 2.678 to 3.385 ns), 0.520 ns at the fast one (`make check-clock-skew`); lane alone 0.581 ns (sign-off) | top-full-first | 66e64d5, d43044b |
| `clk_core` insertion delay | <= 5.1 ns | 3.890 ns at the slow corner, 1.716 ns at the fast one (`make check-clock-skew`) | top-full-first | 66e64d5, d43044b |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check in top-full-first | 66e64d5 |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench in top-full-first | 66e64d5 |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.147% (1.77 mV, VDD); top 0.759% (9.11 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.722%, lane 3's 0.750%, the merge 0.679% (`make ir-maps-top`); power 148.5 mW at the top, 23.04 mW a lane | lane-full-first, top-full-first | 66e64d5, d43044b |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 54.5% placed; 1:1.12 (open) | lane-full-first | 66e64d5, d43044b |
| top utilization and aspect | 54%, about 2.4:1 | 49.0% at the floorplan, 52.8% placed; 2.48:1; centre region 52.2% placed | top-full-first | 66e64d5, d43044b |
| placed instances, SRAMs | about 78,000, 11 | lane 13,306 routed; top 40,835 routed, the four partitions among them; 94,055 in all; 11 SRAMs | lane-full-first, top-full-first | 66e64d5, d43044b |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 548 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | lane-full-first, top-full-first | 66e64d5, d43044b |
| global-route overflow | 0 | lane 10 at global route, 155 at the routing stage's route; top 1,732 and 3,806 (open) | lane-full-first, top-full-first | 66e64d5, d43044b |
| DRC, LVS, antennas, router violations | none | lane: DRC and antenna pass, one short of a net to VDD under the SRAM straps (routing and LVS); top: router 1,123 after four rounds (sign-off: 606 shorts), antennas 525 nets, LVS 57 shorts, DRC 125 markers on 6 rules | lane-full-first, top-full-first | 66e64d5, d43044b |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | lane-full-first, top-full-first (sign-off) | 66e64d5 |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.1% and 97.9% | lane-full-first, top-full-first (sign-off) | 66e64d5 |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review | written (doc/) |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels, 24 of 24 |
| `make signoff` | ran end to end in a clean clone (runs lane-full-first and top-full-first): 40 minutes for the lane, then 152 minutes for the top's flow, the own checks and both sign-off runs, at eight threads; it ends in failure while any check is open, as it should |
| own checks | pass: deskew latency (7 cycles, rotations 0 to 3), four-state reset check, floorplan and scan checks of both levels (utilization lane 54.5%, top 52.8% placed), scan shift through all 34 chains of the routed top and six of the lane; fail: clock skew across levels (1.212 ns against 0.7 ns) and flat timing (listed in signoff/pending) |
| constraints by level and mode | written; early sign-off checks pass on both levels |
| lane: placement, clock tree, routing, GDS, views | done; sign-off ends OPEN, 25 checks pass, and setup (-1.490 ns), slew, capacitance and one short to VDD (routing, LVS) are listed (runs/lane-full-first.rst); a trial with scaled estimates met setup once routed, but not after its finish stage (runs/lane-routed-fourth.rst) |
| top: placement, clock trees, routing, GDS, timing views | done on the routed lane's views; placement within the trial bound (+0.217 ns); four rounds of detailed routing; no repair on extracted parasitics in this pass (runs/top-full-first.rst) |
| top: sign-off | whole run ended FAIL with 21 checks passing (lock not applicable in the clone); open: slack, electrical, clock slew, antennas, routing, DRC, LVS and levels, each on a listed row; it failed only on the partition LEF row of the pending list, which no longer failed and was removed (`--only macros` then passes 15 of 15) |

## RTL freeze

The RTL was frozen at commit 4733e22 (the top's last change then was 80a2313). Since then two changes were made,
each with its reason from a report: commit 562eded registers the top's register read-back in two steps and
selects each lane's read data into a register beside its partition, because the placed and globally routed
reports of run top-routed-first had their worst `clk_core` paths there (stage configuration registers through
3 ns of wire to the read-back multiplexer, and the lane select register to the lane read data across the die);
commit 66e64d5 registers the merge's high-water bits beside the lane levels they are decoded from, because the
placed report of run top-routed-second had its worst paths through that decode. The bench, four-state and
latency checks, coverage (98.1% lines, 97.9% branches) and mutants (27 of 30, control 19 of 20) pass on both.
The RTL has not changed since 66e64d5, and the runs lane-full-first and top-full-first are of it. Coverage runs
in CI, and an RTL change needs a reason from a report, a review finding or a failing test. At the last runs:

| level | die (um) | core (um) | utilization, the plan's definition |
| --- | --- | --- | --- |
| `dptrg_lane` | 822.24 x 910.98 | 803.04 x 895.86 (1:1.12) | 51.8% at the floorplan, 54.5% placed (cells and macros over the core) |
| `dptrg_top` | 3437.76 x 1394.82 | 3418.56 x 1379.70 (2.48:1) | 49.0% at the floorplan, 52.8% placed (the top's own cells and macros over the core less partitions, channels and keep-out) |

## Known weaknesses

- The lane's setup and slew misses come from nets that cross the macro band: the descrambler's output registers
  sit north of it and their XOR gates south, and the router detours such nets through the west channel. The
  global routes' own parasitics gave such a net 0.19 pF where extraction gives 0.34 pF. Scaled slow-corner
  estimates (`ESTIMATE_CAP_SCALE`, run lane-routed-fourth) met setup once routed, but the finish stage's repair
  and reroute lost it on `clk_core` and its antenna round stopped (GRT-0232); the scale stays at 1.00.
- The lane keeps one short of a net to VDD on Metal5 under the SRAM straps, which 64 rounds of detailed routing
  did not remove. Because the lane's own run is therefore not clean, the top's LVS cannot take the partition's
  inside as checked.
- The top's routing is the top's first problem: global-route overflow rises from 1,732 before the clock tree to
  3,806 after it, when 2,273 clock nets and 3,296 hold buffers join the strip, and single nets detour to over
  1 pF (a nand2 in the register read-back drives 1.47 pF). The top has no timing or electrical repair between
  that global route and sign-off. The finish stage's repair on extracted parasitics, tried on the routed top of
  run top-routed-second, took setup from -18.255 to -6.671 ns and left 2,635 router violations.
- The partitions' registers get `clk_core` 0.45 to 0.6 ns before the top's at the slow corner, which gives the
  1.212 ns of skew and many of the hold buffers. Buffers at the partitions' clock pins
  (`LANE_CORE_CLOCK_DELAY`, run top-trial-lane-delay) took 16% of the hold buffers out at the clock-tree stage;
  their effect on skew across levels has not yet been measured on a routed top.
- The top's placement still leaves the congestion hottest at the high capture macro's pin edge and in the east
  of the strip; a lower placement density (0.56) lowered the overflow before the tree
  and raised it after.
- Synthesis merges the four lane strobe registers into one flop that drives all four partitions and the merge's
  own in-flight count (runs/top-trial-tree.rst).
- Mutant survivors with no test: the lane's deskew write enable without reset (one write to address 0 that the
  first word after a reset overwrites), a memory enable that port A never uses while writing is off, a scan
  enable into one clock gate's test pin, one bit of the record FIFO's room count that only four records
  arriving in one cycle reach, and the merge's enable term, whose effect while locked the specification did not
  define until this pass.
- In the clone where `make signoff` ran, sign-off's lock check was not applicable, since the locked limits are
  not beside that clone; the limits files in signoff/ are the committed copies, compared wherever the locked
  limits stand beside the checkout.
- The top's sign-off finds 16 `scan_in` ports that meet logic with no buffer between (listed under electrical).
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
