Top, first pass through the clock trees and routing
===================================================

RTL of commit 80a2313 and the flow of commit 4145cc5, on the routed abstract
of the lane (run lane-routed-second): ``make THREADS=8 top-finish`` through
the clock-tree stage, then the routing and finish stages run by their scripts
with the same settings.

========== ========================== ========================== =====================================
stage      setup slow, core / lane    hold fast, core / lane     other
========== ========================== ========================== =====================================
place      -1.930 / +2.946 ns         ideal clocks               53.4% utilization by the plan's definition
groute     -1.369 / +2.934 ns         ideal clocks               overflow 4,554, 45 gcells over capacity
cts        -2.255 / +2.158 ns         +0.030 / +0.092 ns         clk_core leaf slew up to 0.857 ns
scan hold  shift +6.563 ns            shift +0.100 ns            from -0.120 ns
========== ========================== ========================== =====================================

The floorplan check passes on the placed top: partitions, macros and their
orientation, the keep-out, pin sides, ten chains of 531 to 534 flops, and the
centre region at 49.3% density (264,345 um2 of cells in 1,222 x 438 um).

After repair at global route the worst ``clk_core`` paths run from the stage
configuration registers to the register read-back multiplexer, with 3 ns of
buffered wire, because the configuration registers spread over the strip; the
next ones run from the host configuration to the lane configuration data, and
through the 32-bit cycle counter's carry. These miss the trial's bound of
-0.36 ns, which the top met at -0.332 ns on the RTL of commit df668d3, before
the sequencer, capture and merge changes of the last two passes.

The clock-tree stage built ``clk_lane`` as the trunk of 13 buffers in the south
margin (leaf slew 0.14 ns). ``clk_core``'s register tree is 17 to 18 buffers
deep, and on placement parasitics the top's register clock pins arrive at
3.51 to 3.79 ns (5th to 95th percentile, slow corner), with outliers at 4.2 ns;
the partitions' ``clk_core`` pins arrive at 1.78 ns, and their insertion delay
is 1.19 to 1.72 ns.

Routing: on global-route parasitics the routing stage first read -7.95 ns of
setup and -1.04 ns of hold (removal from the core reset synchronizer to the
register file's counters, whose clock arrives 1.5 ns later). The repair on
those parasitics stopped with RSZ-0074, and a retry on placement parasitics
crashed the incremental route in legalization; the top now repairs on
placement parasitics at this stage.

Each other way of repairing between the global and the detailed route also
stopped: CUGR's incremental route crashed as the legalizer moved the repaired
cells (``grt::GlobalRouter::addDirtyNet``), and a second global route in the
session overflowed by 135,203 and lost the guides of new nets (GRT-0076). The
top therefore routes straight after its global route, and this pass leaves the
repair on extracted parasitics out of the finish stage.

Detailed routing took about 15 minutes a round (91,687 violations after the
first, 24,925 after the second, 22,295 after the third), so the top stops after
three rounds, with no routed antenna rounds, and sign-off measures what is
left. On the flow's scaled extraction::

    [INFO FLW-0131] extracted, clk_core: setup slack -19.677 ns at the slow corner, hold slack -0.364 ns at the fast corner.
    [INFO FLW-0131] extracted, clk_lane: setup slack 1.968 ns at the slow corner, hold slack 0.110 ns at the fast corner.

The worst path is the 32-bit cycle counter's carry, whose cells the unrepaired
routes join with wires of up to 0.75 pF on an ``nor2_1``. The routed layout is
in ``top_final.png`` of commit e052a51 (later runs replaced that picture).
The partitions appear as their abstracts, with the top's TopMetal1 wires
crossing them.

Sign-off
--------

``signoff run signoff/dptrg_top.toml --only GROUP`` for the groups function,
logic, timing, layout and project, and for the checks drc and lvs, each in its
own folder, side by side, on the routed layout; then the own checks of the
hierarchy. The lane's views are those of run lane-routed-second.

::

    PASS  design, bench, coverage (98.1% lines, 97.9% branches), gatesim (24 of 24),
          mutants (27 of 30, control 19 of 20), size, equiv, structure, crossings,
          placement, grid, macros, power (149.0 mW), ir (0.763%, 9.16 mV), corners,
          parasitics, sdc, exceptions, faults, lock
    FAIL  slack: setup/func/slow -19.677 ns (u_top_regs.cycles[1] to cycles[21]),
          1,297 of 11,433 endpoints; recovery/func/slow -3.878 ns from the core
          reset synchronizer; hold/func/fast -0.364 ns, 119 endpoints;
          output_setup/func/slow -6.173 ns on trig_data[53]
    FAIL  electrical: slew 742 pins (12.44 ns at most, against 2.507),
          capacitance 322 pins (1,616 fF at most, against 300)
    FAIL  clocks: clock-pin slew 304.5 ps at the typical corner on 47 pins
    FAIL  constrained: the partitions' 24 scan outputs are unconstrained in shift
    FAIL  routing: 4,918 router violations (shorts and spacing to the grid)
    FAIL  antenna: 611 nets, ratio up to 228 against 200
    FAIL  lvs: 202 shorts; the other 11 items pass
    FAIL  drc: 680 markers on 9 rules (M2.b 250, M4.b 197, M5.b 143, ...), 2,130 s
    not finished  rtl (netlist against RTL), over 40 minutes
    OPEN  levels: the lane's own run is OPEN
    figures: placed_cells 40,816, cell_area_um2 754,034, die 3437.76 x 1387.26 um

The goals and record checks need the figures of a whole run and are listed.

Own checks::

    make check-scan-top      SCAN PASS dptrg_top: 34 chains, 0 failing
    make check-clock-skew    clk_core slow insertion 4.501 ns (limit 5.1) PASS, skew 1.812 ns (limit 0.7) FAIL
                             clk_core fast insertion 2.145 ns PASS, skew 0.928 ns FAIL
    make flat-timing         FAIL, negative slack in 9 of 16 checks: setup -19.677 ns at the top,
                             -2.644 ns partition to top, -1.500 ns inside a partition (slow);
                             hold -0.364 ns at the top, -0.038 ns inside a partition (fast)
    make ir-maps-top         lane 0 macros 0.731%, lane 3 macros 0.753%, merge 0.727% (with the
                             partition's own drop), worst 0.763% at lane 2

On the skew: the top's registers arrive 3.19 to 4.50 ns after the clock port at
the slow corner and the partitions' registers 2.69 to 3.41 ns, so the top's own
spread (1.32 ns) and the partitions' early arrival both count. The partitions
alone spread by 0.66 ns.
