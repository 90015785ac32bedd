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

![Top routed with its four lane partitions (run top-routed-first)](runs/top_final.png)

The design is **not signed off**. Both levels have been taken to GDS. The
lane partition has had a full sign-off run (OPEN: 28 checks pass, its misses
listed); the top's sign-off ran as parallel groups of checks on its first
routed layout, which is still far from closure. Every miss is listed in
`signoff/pending` with its figure and cause, and `runs/` records the runs. The
RTL is frozen (below).

## Targets

Figures name the run in runs/ and the commit of the RTL and flow that made it.
Sign-off figures are from `signoff run` on that run's layout.

| target | requirement | measured | run | commit |
| --- | --- | --- | --- | --- |
| setup WNS in every mode, slow corner, sign-off | >= 0 ns | lane -1.500 ns (`clk_lane`, 3 endpoints; `clk_core` -0.215 ns in the flow); top -19.677 ns (1,297 endpoints, routed wires not yet repaired); flat across levels -19.677 ns | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| hold WNS in every mode, every corner, sign-off | >= 0 ns | lane -0.035 ns (func and shift, fast); top -0.364 ns (fast), recovery -3.878 ns | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| placed setup slack, slow corner, 5% OCV (trial) | within 5% of the period: -0.36 ns `clk_core`, -0.37 ns `clk_lane` | lane +0.266 / +1.157 ns at global route; top -1.369 / +2.934 ns after repair at global route (open; -0.332 ns on the RTL of commit df668d3) | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| `clk_core` skew across partitions and top | <= 0.7 ns | 1.812 ns at the slow corner, 0.928 ns at the fast one, across top and partitions (`make check-clock-skew`); lane alone 0.661 ns (sign-off) | top-routed-first | 80a2313 |
| `clk_core` insertion delay | <= 5.1 ns | 4.501 ns at the slow corner, 2.145 ns at the fast one (`make check-clock-skew`) | top-routed-first | 80a2313 |
| deskew latency, strobe to merged word | <= 8 core cycles | 7 at rotations 0 to 3 on every lane (`make check-latency`) | own check | 80a2313 |
| throughput, merged words per 1,000 lane words | 1,000 | 1,000 (`+test=workload`) | bench | 7ea5b17 |
| static IR drop at the power-virus load | lane 0.64%, top 0.96% of the supply | lane 0.146% (1.75 mV, VDD); top 0.763% (9.16 mV, VDD, at lane 2), fed only at its ten TopMetal2 taps; with the partition's own drop added, lane 0's macros 0.731%, lane 3's 0.753%, the merge 0.727% (`make ir-maps-top`); power 149.0 mW at the top, 22.9 mW a lane | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| partition utilization and aspect | 52%, about 1:1.4 | 51.8% at the floorplan, 58.8% routed; 1:1.12 (open) | lane-routed-second | 4733e22 |
| top utilization and aspect | 54%, about 2.4:1 | 49.1% at the floorplan, 53.4% placed; 2.49:1 | top-routed-first | 80a2313 |
| placed instances, SRAMs | about 78,000, 11 | lane 13,329 routed (sign-off); top 35,589 placed with four partitions; 88,901 in all; 11 SRAMs | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| scan chains | <= 600 flops, one clock a chain | lane 280 to 283 (6 chains), top 531 to 534 (10 chains); all 34 chains of the routed top, partitions included, shift (`make check-scan-top`) | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| global-route overflow | 0 | lane 0, top 4,554 (open) | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| DRC, LVS, antennas, router violations | none | lane: DRC, LVS and antenna pass, router 0; top: router 4,918 after three rounds, antennas 611 nets, LVS 202 shorts, DRC 680 markers | lane-routed-second, top-routed-first | 4733e22, 80a2313 |
| mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | lane 29 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | CI | 7ea5b17 |
| line and branch coverage | 90% | lane 99.2% and 99.0%; top 98.1% and 97.9% | CI | 7ea5b17 |

## Status

| item | state |
| --- | --- |
| interface specification, design specification, design review | written (doc/) |
| RTL, both levels, full size, `COMPARATORS` = 8 | complete and frozen (below) |
| reference model and testbench | twelve runs, all pass under the sign-off command; gate-level runs of the lane pass, 24 of 24 |
| own checks | pass: deskew latency (7 cycles, rotations 0 to 3), four-state reset check, floorplan and scan checks of both levels (utilization lane 51.8%, top 53.4%), scan shift through all 34 chains of the routed top and six of the lane, drop maps; fail: clock skew across levels (1.812 ns against 0.7 ns) and flat timing (listed in signoff/pending) |
| constraints by level and mode | written; early sign-off checks pass on both levels |
| lane: placement, clock tree, routing, GDS, views | done; full sign-off ends OPEN, 28 checks pass (LVS, DRC, antenna, IR, power, gate-level simulation, crossings, mutants, coverage), and setup, hold, slew, capacitance and the scan outputs' port buffers are listed (runs/lane-routed-second.rst) |
| top: placement, clock trees, routing, GDS, timing views | done on the routed lane's views; three rounds of detailed routing, no repair on extracted parasitics yet (runs/top-routed-first.rst) |
| top: sign-off | run as parallel groups of checks (`--only` function, logic, timing, layout, drc, lvs, project): design, bench, coverage, gate-level simulation (24 of 24), mutants, size, equivalence, structure, crossings, placement, grid, macros, power, IR (0.763%), corners, parasitics, SDC, exceptions and faults pass; slack, electrical, clock slew, the shift-mode scan outputs, routing and antennas fail and are listed; levels is open on the lane; LVS fails on 202 shorts and DRC on 680 spacing and width markers, both where the router's violations remain; the netlist-to-RTL check had run over 40 minutes without a result when this pass landed, and is listed as not finished |

## RTL freeze

The RTL is frozen at commit 4733e22, its last change (the top's last is 80a2313). From here on coverage runs in CI,
and an RTL change needs a reason from a report, a review finding or a failing
test. At the freeze:

| level | die (um) | core (um) | utilization, the plan's definition |
| --- | --- | --- | --- |
| `dptrg_lane` | 822.24 x 910.98 | 803.04 x 895.86 (1:1.12) | 51.8% at the floorplan, 58.8% routed (sign-off, cells and macros over the core) |
| `dptrg_top` | 3437.76 x 1387.26 | 3418.56 x 1372.14 (2.49:1) | 49.1% at the floorplan, 53.4% placed (the top's own cells and macros over the core less partitions, channels and keep-out) |

## Known weaknesses

- The lane's setup and slew misses come from nets that cross the macro band: the descrambler's output registers
  sit north of it and their XOR gates south, and the router detours such nets through the west channel. The
  global routes that timing repair sees do not show the detour.
- The top's worst paths after repair at global route run from the stage configuration registers, which spread
  over the strip, to the register read-back multiplexer, and through the cycle counter's carry; a registered
  read-back stage and a region for the register file are the fixes to try.
- The top's `clk_core` register tree is 17 to 18 buffers deep over 3.4 mm, and its leaf slew reaches 0.86 ns at
  the slow corner; the partitions' pins arrive about 0.3 ns earlier than the balance asks.
- Synthesis merges the four lane strobe registers into one flop that drives all four partitions and the merge's
  own in-flight count (runs/top-trial-tree.rst).
- Mutant survivors with no test: the lane's deskew write enable without reset (one write to address 0 that the
  first word after a reset overwrites), a memory enable that port A never uses while writing is off, a scan
  enable into one clock gate's test pin, one bit of the record FIFO's room count that only four records
  arriving in one cycle reach, and the merge's enable term, whose effect while locked the specification did not
  define until this pass.
- The lane layout predates two committed flow fixes (scan output port buffers, a hold-only repair after setup);
  its figures are those of the layout, and a clean `make signoff` builds with both.
- `make signoff` and the view targets have not yet run end to end: in this pass the top's stages after the clock
  tree, its GDS and timing views were run by their scripts with the Makefile's settings, because make's content
  stamps asked to rebuild the lane after flow edits. The top's sign-off ran as parallel groups of checks, not as
  one whole run, and its netlist-to-RTL check did not finish.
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
