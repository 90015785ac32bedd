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

![Top routed with its four lane partitions (run top-routed-second)](runs/top_final.png)

The design is **not signed off**. Both levels have been taken to GDS and have
each had a whole `signoff run`: the lane partition's ends OPEN (27 checks
pass, its misses listed), the top's ends FAIL (its result is under Status).
The top's layout is still far from closure, and it is of the RTL of commit
562eded; one later RTL change (66e64d5) has so far been placed only. Every
miss is listed in `signoff/pending` with its figure and cause, and `runs/`
records the runs. The RTL is frozen (below).

## Targets

Figures name the run in runs/ and the commit of the RTL and flow that made it.
Sign-off figures are from `signoff run` on that run's layout.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane -1.490 ns (`clk_lane`, 3 endpoints; `clk_core` passes); top -18.255 ns (769 endpoints, routed wires without repair); flat across levels -18.255 ns at the top, -5.567 ns partition to top | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane passes (+0.029 ns, fast); top -0.966 ns (slow) and -0.895 ns (fast) on scan data pins, recovery -0.225 ns; flat -0.733 ns partition to top (fast) | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.619 / +1.545 ns placed, +0.318 / +1.157 ns at global route; top -1.092 / +2.993 ns placed (open; -1.265 / +2.946 ns on the RTL of 562eded, -2.412 ns after repair at global route there) | lane-routed-third, top-placed-third, top-routed-second | 4733e22 and f13acbb, 66e64d5 and d887bc8, 562eded and 267b9f9 |
| `clk_core` skew across partitions and top | <= 0.7 ns | 2.270 ns at the slow corner, 1.366 ns at the fast one, across top and partitions (`make check-clock-skew`); lane alone 0.581 ns (sign-off) | top-routed-second, lane-routed-third | 562eded and 267b9f9 |
| `clk_core` insertion delay | <= 5.1 ns | 5.019 ns at the slow corner, 2.595 ns at the fast one (`make check-clock-skew`) | top-routed-second | 562eded and 267b9f9 |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check | 562eded |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench | 562eded |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.147% (1.77 mV, VDD); top 0.771% (9.26 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.735%, lane 3's 0.761%, the merge 0.735% (`make ir-maps-top`); power 151.2 mW at the top, 23.04 mW a lane | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 58.8% routed; 1:1.12 (open) | lane-routed-third | 4733e22 and f13acbb |
| top utilization and aspect | 54%, about 2.4:1 | 49.1% at the floorplan, 53.1% placed; 2.49:1 | top-routed-second | 562eded and 267b9f9 |
| placed instances, SRAMs | about 78,000, 11 | lane 13,306 routed (sign-off); top 41,346 routed, the four partitions among them; 94,566 in all; 11 SRAMs | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 522 to 550 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| global-route overflow | 0 | lane 10 at global route, 155 at the routing stage's route; top 3,035 and 5,650 (open) | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| DRC, LVS, antennas, router violations | none | lane: DRC and antenna pass, one short of a net to VDD under the SRAM straps (router and LVS); top: router 1,567 after four rounds, antennas 563 nets, LVS 52 shorts and 8 wires on the partition's edge, DRC 222 markers on 7 rules | lane-routed-third, top-routed-second | 4733e22 and f13acbb, 562eded and 267b9f9 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | lane-routed-third, top-routed-second (sign-off) | 4733e22, 562eded |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.1% and 97.9% | lane-routed-third, top-routed-second (sign-off) | 4733e22, 562eded |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review | written (doc/) |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs pass at both levels, 24 of 24 |
| own checks | pass: deskew latency (7 cycles, rotations 0 to 3), four-state reset check, floorplan and scan checks of both levels (utilization lane 51.8%, top 53.1%), scan shift through all 34 chains of the routed top and six of the lane, drop maps; fail: clock skew across levels (2.270 ns against 0.7 ns) and flat timing (listed in signoff/pending) |
| constraints by level and mode | written; early sign-off checks pass on both levels |
| lane: placement, clock tree, routing, GDS, views | done; whole sign-off run ends OPEN, 27 checks pass (DRC, antenna, IR, power, gate-level simulation, crossings, mutants, coverage, hold in both modes, the scan outputs' port buffers), and setup, slew, capacitance and one short to VDD (routing, LVS) are listed (runs/lane-routed-third.rst) |
| top: placement, clock trees, routing, GDS, timing views | done on the routed lane's views, written for both modes; four rounds of detailed routing; no repair on extracted parasitics in this pass (runs/top-routed-second.rst) |
| top: sign-off | one whole run (`signoff run signoff/dptrg_top.toml --record`, 85 minutes, DRC the longest) ended FAIL with 19 checks passing: lock, design, size, placement, grid, structure, bench, crossings, equivalence, parasitics, corners, exceptions, SDC, coverage, gate-level simulation (24 of 24), power (151.2 mW), IR (0.771%), mutants and faults; the netlist-to-RTL check passed its items in 3,808 s; slack, electrical, clock slew, antennas, routing (1,567), DRC (222 markers) and levels were open on listed misses. It failed on the partition's changed LEF (macros) and LVS (52 shorts, 8 wires on the partition's edge, the partition's own unclean run), which were then listed, and on four rows of the pending list that no longer failed (netlist-to-RTL, shift-mode constraints, goals, record), which were removed. `--only macros,lvs,constrained,goals,record,levels` on the updated list: macros, LVS and levels OPEN, constrained and record pass; goals cannot be judged without the whole run's figures |

## RTL freeze

The RTL was frozen at commit 4733e22 (the top's last change then was 80a2313). Since then two changes were made,
each with its reason from a report: commit 562eded registers the top's register read-back in two steps and
selects each lane's read data into a register beside its partition, because the placed and globally routed
reports of run top-routed-first had their worst `clk_core` paths there (stage configuration registers through
3 ns of wire to the read-back multiplexer, and the lane select register to the lane read data across the die);
commit 66e64d5 registers the merge's high-water bits beside the lane levels they are decoded from, because the
placed report of run top-routed-second had its worst paths through that decode. The bench, four-state and
latency checks, coverage (98.1% lines, 97.9% branches) and mutants (27 of 30, control 19 of 20) pass on both. The routed
top of run top-routed-second is of commit 562eded; only placement (run top-placed-third) has run on 66e64d5. Coverage runs in CI, and an RTL change needs a
reason from a report, a review finding or a failing test. At the last runs:

| level | die (um) | core (um) | utilization, the plan's definition |
| --- | --- | --- | --- |
| `dptrg_lane` | 822.24 x 910.98 | 803.04 x 895.86 (1:1.12) | 51.8% at the floorplan, 58.8% routed (sign-off, cells and macros over the core) |
| `dptrg_top` | 3437.76 x 1387.26 | 3418.56 x 1372.14 (2.49:1) | 49.1% at the floorplan, 53.1% placed (the top's own cells and macros over the core less partitions, channels and keep-out) |

## Known weaknesses

- The lane's setup and slew misses come from nets that cross the macro band: the descrambler's output registers
  sit north of it and their XOR gates south, and the router detours such nets through the west channel. The
  global routes that timing repair sees do not show the detour.
- The lane keeps one short of a net to VDD on Metal5 under the SRAM straps, which 64 rounds of detailed routing
  did not remove. Because the lane's own run is therefore not clean, the top's LVS cannot take the partition's
  inside as checked.
- The top's worst placed paths (run top-placed-third) run from the merge's registered lane timestamps to its
  skip decision and timestamp differences, then from the lane levels through the in-flight count and the strobe
  decision; the lock-end and deliver decision still fans out to about a hundred condition-hit registers in the
  cycle. Decisions computed a cycle earlier, or the merge's registers kept together, are the fixes to try.
- The top's detailed router detours nets in the congested centre of the strip far beyond their global routes
  (up to 2.35 pF on one register output). The finish stage's repair on extracted parasitics, run on the routed
  top outside the recorded run (same flow with `FINISH_REPAIR = extracted`), took setup from -18.255 to
  -6.671 ns and hold from -0.895 to -0.020 ns on the flow's extraction, and left 2,635 router violations after
  four more rounds; it is the next step, with lower congestion at placement.
- The top's `clk_core` tree spreads its registers' arrivals over 1.71 ns at the slow corner, latest at the
  merge's level registers, whose scan data pins then miss hold by up to 0.966 ns.
- The top was laid out on the abstract of the lane's second pass, whose obstructions begin 1.92 um further from
  the west edge than those of the lane measured here; sign-off's macro check finds the difference and LVS finds
  8 top wires on the partition's Metal4. The top's next layout starts from the current abstract.
- Synthesis merges the four lane strobe registers into one flop that drives all four partitions and the merge's
  own in-flight count (runs/top-trial-tree.rst).
- Mutant survivors with no test: the lane's deskew write enable without reset (one write to address 0 that the
  first word after a reset overwrites), a memory enable that port A never uses while writing is off, a scan
  enable into one clock gate's test pin, one bit of the record FIFO's room count that only four records
  arriving in one cycle reach, and the merge's enable term, whose effect while locked the specification did not
  define until this pass.
- The lane was placed with the placement script of commit e4b1b67, one repair pass; it had nothing to repair
  there (+0.619 ns against a margin of 0.15 ns), so the second pass and chain removal of commit 267b9f9 would
  find nothing either. That is read from the run's log; the lane was not placed again with 267b9f9.
- `make signoff` and the view targets have not yet run end to end: the top's stages of this pass, its GDS and
  views were run by their scripts with the Makefile's settings, and the lane's finish stage and views by make
  with its earlier stages held (`make -o`), because make's content stamps asked to rebuild from the flow
  edits made during the pass.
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
