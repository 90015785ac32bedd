Top, second pass through the clock trees and routing
====================================================

RTL of commit 562eded (registered read-back, lane read data selected beside
each partition) and the flow of commit 267b9f9 with ``FINISH_REPAIR = none``,
run stage by stage by the stage scripts with the Makefile's settings of the
top at eight threads. The top was floorplanned, placed and routed on the
abstract of the routed lane of run lane-routed-second, with its timing views
written again for both modes; its GDS, its views and sign-off use the lane of
run lane-routed-third. The two abstracts differ only in the obstructions'
west and east edges (5.135 and 3.215 um from the west edge), which sign-off's
macro check finds and which left 8 top wires touching the partition's Metal4.

========== ======== ========================== ========================== =====================================
stage      time     setup slow, core / lane    hold fast, core / lane     other
========== ======== ========================== ========================== =====================================
place      391 s    -1.265 / +2.946 ns         ideal clocks               two repair passes, 199 chained repair buffers removed
groute     408 s    -2.412 / +2.930 ns         ideal clocks               overflow 3,035 (4,554 in the first pass)
cts        233 s    -4.698 / +2.184 ns         +0.028 / +0.099 ns
scan hold  24 s     shift +6.563 / +6.787 ns   shift +0.100 / +0.143 ns   from -0.174 ns
route      2810 s   -18.255 / +2.039 ns        -0.895 / +0.103 ns         overflow 5,650 (19,023); 1,604 router violations after four rounds (4,918 after three)
finish     109 s    no repair, views only
========== ======== ========================== ========================== =====================================

Placement: the floorplan check passes (utilization 53.1% by the plan's
definition, centre region 50.8%, ten chains of 522 to 550 flops). Setup repair
at placement took the worst path from -3.121 to -0.695 ns, and legalization
gave back 0.57 ns. The read-back and lane read data paths of the first pass no
longer appear. The worst paths now start at the merge's registered lane levels
(``u_core.u_merge.level_q``) and run through the in-flight count and the
strobe and hunt decision to the condition hits, the hunt timer and the merge's
clock gate enables, over wires of up to 0.26 pF; the stage configuration
registers to the sequencer's match registers follow.

Routing: detailed routing took about 10 minutes a round (55,258, 11,831,
10,594 and 1,604 violations), against 15 minutes and 22,295 after three rounds
in the first pass, with the lower overflow of placement-stage repair.

Sign-off, in full (``signoff run signoff/dptrg_top.toml --record``)::

    PASS  lock, design, size, placement, grid, structure, bench, crossings,
          equiv, parasitics, corners, exceptions, sdc, coverage, gatesim
          (24 of 24), power, ir (0.771%, 9.26 mV at lane 2), mutants (27 of
          30, control 19 of 20), constrained (the partitions' scan outputs now
          have their arcs); rtl, the netlist against the RTL, passes its six
          items in 3,808 s
    OPEN  slack: setup/func/slow -18.255 ns (u_core.u_merge.condition_hits[85]
          to u_core.u_sequencer.merge_part_q[18]), 769 of 11,749 endpoints;
          fast -2.469 ns; hold -0.966 ns (slow) and -0.895 ns (fast) on the
          scan data pins of the merge's level registers; recovery -0.225 ns
    OPEN  electrical: slew 340 pins (18.32 ns at most), capacitance 138 pins
          (2,351 fF at most) at the slow corner
    OPEN  clocks: clock-pin slew 472.1 ps at the typical corner on 43 pins
    OPEN  antenna: 563 nets, ratio up to 387
    OPEN  routing: 1,567 violations (1,260 shorts, 821 of them on Metal5)
    FAIL  macros: the partition's LEF differs from the one the layout was made
          with (obstructions on Metal1 to Metal5)
    FAIL  lvs: 52 shorts; 8 top wires touch the partition's Metal4; the
          partition has no clean sign-off of its own

Repair on extracted parasitics, outside the recorded run
--------------------------------------------------------

The finish stage was run once more on a copy of the routed database with
``FINISH_REPAIR = extracted`` (the same script, eight threads, build folder of
its own), while sign-off ran on the recorded layout. Repair touched 5,224
routed nets (28 buffers and 82 resized cells for slew and capacitance, setup
repair to -14.610 ns by its own estimate, 96 hold buffers); CUGR routed the
design again and four rounds of detailed routing left 2,635 violations
(1,496 shorts on Metal5). On the flow's scaled extraction::

    [INFO FLW-0131] final, clk_core: setup slack -6.671 ns at the slow corner, hold slack -0.020 ns at the fast corner.
    [INFO FLW-0131] final, clk_lane: setup slack 2.018 ns at the slow corner, hold slack 0.095 ns at the fast corner.

Sign-off was not run on it.

