Integration notes
=================

``dptrg_top`` is a hard block of 3,437.76 x 1,394.82 um in IHP SG13G2 that
holds the four-lane DisplayPort protocol trigger: four lane partitions
(``u_lane0`` to ``u_lane3``), the top's own logic and three SRAMs. It runs on
``clk_core`` at 140 MHz and ``clk_lane`` up to 135 MHz from one 1.20 V supply.
The block and its partition are signed off (SIGNOFF PASS at both levels in
run release-1.0, which built release 1.0 from a clean clone of commit
3caa993; see Known weaknesses and open items for what stays open). The ports
and registers are specified in the interface specification, and the design in
the design specification.

Outline and pins
----------------

The origin is the die's south-west corner. Inside the block, signals route on
Metal1 to TopMetal1, and TopMetal2 carries the supply straps. The block's LEF
obstructs every layer from Metal1 to TopMetal2 over the whole outline, so the
chip routes nothing across it and meets it only at its pins.

========= ====== ================ ============================================================
edge      pins   layer            ports
========= ====== ================ ============================================================
north     1      Metal4           ``clk_core`` at x = 1,718.88 um
south     165    Metal4           ``clk_lane`` at x = 1,718.88 um, and each lane bus under its
                                  partition: ``lane0_*`` from x = 345.12 um, ``lane3_*`` up
                                  to x = 3,092.64 um
west      207    Metal3, Metal5   from y = 1,257.48 um down to 997.92 um at 1.26 um, layers
                                  in turn: ``host_in_*``, ``host_out_*``, ``trig_*``,
                                  ``aux_in``, ``rst_core_n``, ``rst_lane_n``, ``scan_en``,
                                  ``scan_mode``, ``scan_in[0:33]``, ``scan_out[0:33]``
east      0
========= ====== ================ ============================================================

These are release 1.0's pins, the signed-off release. Release 1.2, built
in run release-1.2 but not a release (release notes), moves the partitions
so that the top's supply straps run over all four (design specification,
section Top floorplan), and each lane bus moves with its partition, towards
the centre; the outline and every other pin stay:

========= ======================= ======================= =====================================
lane      partition origin,       partition origin,       lane-bus pins (41 on Metal4), x
          release 1.0 (um)        release 1.2 (um)        in release 1.2 (um)
========= ======================= ======================= =====================================
0         29.76, 30.24 (R0)       36.48, 30.24 (R0)       351.84 to 543.84 (+6.72)
1         881.76, 30.24 (R0)      887.04, 30.24 (R0)      1,202.40 to 1,394.40 (+5.28)
2         1,733.76, 30.24 (MY)    1,728.48, 30.24 (MY)    2,043.36 to 2,235.36 (-5.28)
3         2,585.76, 30.24 (MY)    2,579.04, 30.24 (MY)    2,893.92 to 3,085.92 (-6.72)
========= ======================= ======================= =====================================

An origin is the partition's placed lower-left corner; lanes 2 and 3 are
mirrored about the vertical axis. The pin order with every pin's edge, layer
and centre is written with the views as
``build/views/top/dptrg_top.pins.csv`` by ``make top-views``, and the
partition's as ``build/views/lane/dptrg_lane.pins.csv`` by ``make
lane-views`` (columns port, direction, edge, layer, x_um, y_um). The figures
above are from the pin files of runs top-full-second (release 1.0's pins)
and release-1.2.

Keep-out
--------

The 180 x 180 um square at the die's north-east corner (x = 3,257.76 to
3,437.76 um, y = 1,214.82 to 1,394.82 um) is kept for the chip's process
monitor. It holds no cells and no signal wires, and Metal1 to TopMetal1 are
obstructed over it inside the block. The block's TopMetal2 supply straps
cross it, 4.00 um wide at 9.45 um from strap to strap, so the monitor must
live under them.

Supply
------

The supply enters on TopMetal2 at five taps a rail from the chip's core ring.
The straps run east to west over the whole die and reach all four edges.
``make top-power-taps`` reads the tap points off the top's grid
(``build/top/power_taps.toml``). On the grid of run top-full-second they are:

====== ====== ================================= ==========
rail   edge   x (um)                            y (um)
====== ====== ================================= ==========
VDD    north  572.96, 1,718.88, 2,864.80        1,381.81
VSS    north  572.96, 1,718.88, 2,864.80        1,372.36
VDD    south  859.44, 2,578.32                  21.01
VSS    south  859.44, 2,578.32                  11.56
====== ====== ================================= ==========

The block draws 136.23 mW at the power-virus workload (sign-off of run
release-1.0, its partitions included), about 114 mA at 1.20 V. The current through each tap has not been reported. The requirement
allows a static drop of 2% at 1.25 times that power, so 1.6% at it, shared
between the levels because their drops add.

=============== ======== ============================================ ==================
level           allowed  measured                                     run
=============== ======== ============================================ ==================
top             0.96%    0.7267% VDD (8.72 mV), 0.700% VSS, lane 2    release-1.0
each partition  0.64%    0.124% (1.48 mV)                             release-1.0
=============== ======== ============================================ ==================

Sign-off holds the ten taps at the supply, so any drop in the chip's ring up
to the taps adds to these figures and is not budgeted here.

Clocks
------

==================== ============== ============ ======================================
clock                frequency      SDC period   port
==================== ============== ============ ======================================
``clk_core``         140 MHz        7.140 ns     north edge centre, the clock root
``clk_lane``         up to 135 MHz  7.400 ns     south edge, centre channel
both, ``shift``      20 MHz         50 ns        from the tester
==================== ============== ============ ======================================

``clk_lane`` runs at 40.5, 67.5 or 135 MHz with the link rate and is
asynchronous to ``clk_core``. Arrivals from the clock port, without OCV, on
the routed netlists and extracted parasitics of run release-1.0 (the
registers by ``make check-clock-skew``; the partitions' pins, as the arrival
at the first cells inside them, and ``clk_lane`` at the partitions'
edge-triggered clock pins, macros included, read in a session of the same
flat netlists with the derates set to 1):

============================================ =================== ===================
point                                        slow corner         fast corner
============================================ =================== ===================
``clk_core`` at the top's registers          3.708 to 4.355 ns   1.558 to 1.891 ns
``clk_core`` at the partitions' registers    3.714 to 4.351 ns   1.559 to 1.917 ns
``clk_core`` at each partition's pin         2.682 to 2.734 ns   1.095 to 1.143 ns
``clk_lane`` at each partition's pin         0.756 to 0.811 ns   0.310 to 0.337 ns
``clk_lane`` at the partitions' clock pins   1.663 to 4.069 ns   0.717 to 1.771 ns
============================================ =================== ===================

The ``clk_core`` insertion delay is 4.355 ns (limit 5.1 ns) and the skew
across both levels 0.647 ns (limit 0.7 ns). The timing views hold the
insertion delay in their arcs.

Resets
------

Both resets are asynchronous and active low, and each level synchronizes them
itself. Each must be held low for at least 100 ns with both clocks running,
which is four cycles of the slowest lane clock (40.5 MHz) and fourteen of
``clk_core``.

=============== ============================================================================
reset alone     effect
=============== ============================================================================
``rst_core_n``  clears the whole block. ``host_in_ready``, ``host_out_valid`` and
                ``trig_valid`` are 0 during the reset and for two cycles after it.
``rst_lane_n``  clears the lane side of all four partitions and their deskew buffers.
                Registers and counters keep their values and host accesses are served. A
                locked merge loses its lock and hunts again, and no hit or packet event
                reaches the sequencer before each lane's first scrambler reset.
=============== ============================================================================

Scan
----

Every flop is on a chain, one clock a chain, at most 550 flops. The chains
need no lockup latches.

=================================== =================== ============= ==========================
ports                               chains              clock         flops a chain
=================================== =================== ============= ==========================
``scan_in``/``scan_out`` ``6l``,    lane ``l`` 0 and 1  ``clk_lane``  283 and 282
``6l + 1``
``6l + 2`` to ``6l + 5``            lane ``l`` 2 to 5   ``clk_core``  280 each
24 to 33                            top's own           ``clk_core``  550 (nine), 548
=================================== =================== ============= ==========================

The lengths are those of the top of run top-full-second, whose partitions
are of run lane-full-first. The partition of run lane-routed-fifth has 284
and 281 flops on its lane chains. The scan shift simulation passes through
all 34 chains of that top (``make check-scan-top``).

=============== ================================================================================
control         use
=============== ================================================================================
``scan_en``     1 in shift: every flop takes its scan input and every clock gate passes the
                clock. ``scan_out`` is gated with it, so it is 0 outside shift.
``scan_mode``   1 in test: reset synchronizer outputs held inactive, memory enables held low,
                clock gates transparent. 0 in functional mode.
``scan_in``     held at 0 outside shift, as the functional constraints assume
=============== ================================================================================

Only the functional and shift modes are timed. A capture cycle with
``scan_en`` at 0 and ``scan_mode`` at 1 has no constraints of its own, and no
test patterns are generated in this project.

Memory BIST
-----------

March C- controllers test every macro, one in each partition for its two
deskew macros and one at the top for its three. They run at speed on
``clk_core`` in functional mode and are started and read over the host stream
with the host commands of the interface specification (header word, then the
data word).

========================= ============================ ==================== ================================
macros                    start                        status               condition
========================= ============================ ==================== ================================
deskew, both of lane      write 1 to LANE_BIST         LANE_STATUS (00h):   only while ``rst_lane_n`` is
``l``                     (target ``l``, 06h), e.g.    12 busy, 13 done,    low, shown by LANE_STATUS
                          ``12000006h``, ``00000001h`` 14 fail, 15 refused  bit 16. Otherwise refused.
                          for lane 2
capture and AUX log       write 1 to TOP_BIST (target  STATUS (0002h):      any time. Capture and AUX
                          8, 0080h): ``18000080h``,    15 busy, 16 done,    logging are held off, and the
                          ``00000001h``                17 fail              contents are lost.
========================= ============================ ==================== ================================

For the deskew macros the chip holds ``rst_lane_n`` low with both clocks
running, waits until LANE_STATUS bit 16 reads 1, starts BIST on each lane,
waits for done and releases the lane reset. The release clears the deskew
buffers, and a lane reset released during BIST writes nothing until BIST has
ended. The testbench's bist run covers both kinds of controller.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the clock port. Drivers are taken as ``sg13g2_buf_4``.

=================================== ============== =========================== ===========================
ports                               clock          ``func``                    ``shift``
=================================== ============== =========================== ===========================
``lane*_sym``, ``lane*_valid``      ``clk_lane``   input 3.3 ns                input 3.3 ns
``host_in_data``, ``host_in_valid`` ``clk_core``   input 2.9 ns                input 2.9 ns
``host_in_ready``                   ``clk_core``   output 2.9 ns, 10 fF        output 2.9 ns
``host_out_data``,                  ``clk_core``   output 2.9 ns, 10 fF        output 2.9 ns
``host_out_valid``
``host_out_ready``                  ``clk_core``   input 2.9 ns                input 2.9 ns
``trig_data``, ``trig_valid``       ``clk_core``   output 3.6 ns, 20 fF        output 3.6 ns
``trig_ready``                      ``clk_core``   input 3.6 ns                input 3.6 ns
``rst_core_n``, ``rst_lane_n``,     none           7.0 ns at most to the       7.0 ns
``aux_in``                                         synchronizers, no hold
``scan_in``, ``scan_out``           both           held at 0                   10 ns in and out, 10 fF out
``scan_en``, ``scan_mode``          static         0                           1
=================================== ============== =========================== ===========================

``host_out_ready`` and ``trig_ready`` drive the load enable of their output
register directly, so the word is delivered exactly once however ready
toggles.

Views
-----

``make top-views`` and ``make lane-views`` write each level's views into
``build/views/LEVEL/`` under the design's name, each file only when its
content changes. The top is built from the partition's views in that
folder and from nothing else of the partition.

=============================== ============================================== ============================
view                            content                                        corner
=============================== ============================================== ============================
``NAME.gds``                    layout, partitions and SRAMs included           none
``NAME.lef``                    abstract with pins, obstructions on the         none
                                layers the level uses, and the supply pins
                                (TopMetal1 on the partition, TopMetal2 on
                                the top)
``NAME.v``                      routed netlist with scan, without supply pins   none
``NAME.pg.v``                   the same with supply pins                       none
``NAME.slow.lib``               timing model on extracted parasitics, both      slow, 1.08 V, 125 C
                                modes in one view
``NAME.typ.lib``                as above                                        typical, 1.20 V, 25 C
``NAME.fast.lib``               as above                                        fast, 1.32 V, -40 C (SRAM
                                                                                -55 C)
``NAME.slow.spef`` and others   extracted parasitics, scaled as sign-off        one file a corner
                                scales them
``NAME.func.slow.sdc`` and      constraints of each mode at each corner, with   one file a mode and corner
others                          the port budgets written out as figures
``NAME.pins.csv``               pin order: port, direction, side, layer and     none
                                position, supply straps included
=============================== ============================================== ============================

The constraints in ``constraints/`` count the port budgets from the mean
clock arrival at the registers, which a procedure of the sign-off
installation computes on the built tree. The hand-off files carry the
figures that this gives on the final layout at each corner instead, so
they read in any timing tool; every clock, budget and exception and its
written reason is kept. Each file is checked in plain OpenSTA on the views
against the source constraints, port by port.

The views of both levels come from run release-1.0, the clean build of
release 1.0 by ``make signoff`` at eight threads. The partition's database
and layout are those of run lane-routed-ninth; its typical-corner views are
nominal since run top-full-sixth (in earlier runs they were 11% light on
wire capacitance). The top was laid
out on the partition's views alone; its finish stage has no repair on
extracted parasitics and runs three ECO rounds (clock balancing, repairs on
the extraction's own report, buffers at weak drivers of paths near setup,
hold repair, resizing).

Known weaknesses and open items
-------------------------------

================================ ================================================================ ==========================
item                             figure                                                           run
================================ ================================================================ ==========================
sign-off                         SIGNOFF PASS at both levels (top 30 checks, partition 29)        release-1.0
top setup and hold               +0.053 ns slow, +0.036 ns fast: met, with little margin on the   release-1.0
                                 register read-back
flat timing                      met in both modes at both corners, read with the hand-off        release-1.0
                                 constraints; counted from the partitions' registers instead,
                                 the lane buses' budgets miss (-0.408 ns in run top-full-fifth)
``clk_core`` skew across levels  0.647 ns against 0.7 ns (met)                                    release-1.0
top routing                      no router violation; antennas, LVS and DRC pass;                 release-1.0
                                 global-route overflow 1,500
partition aspect                 1:1.12 against about 1:1.4, kept because on a 1:1.4 partition    release-1.0,
                                 the top's global route overflowed 11,495 to 35,259 times before  top-trial-column
                                 the trees (557 in release 1.0)
capture cycle                    no timing mode of its own
tap currents                     not reported
shift-mode capacitance           599.2 fF against 600 fF on the ``scan_in[22]`` input buffer,     release-1.0
                                 whose net crosses the die to lane 3
repetition                       a rebuild of the release commit may differ by a few picoseconds, release-1.0,
                                 because its ECO round names macro pin buffers by memory address; top-trial-eco-repeat
                                 from commit d6d59bb on the ECO stage repeats, and a metal-only
                                 ECO on release 1.0 starts from the released database
================================ ================================================================ ==========================

Each miss stands in the pending list with its figure and cause. The known
weaknesses give the causes in more detail.
