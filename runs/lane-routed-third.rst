Lane partition, third routing pass
==================================

RTL of commit 4733e22 and the flow of commit f13acbb: ``make THREADS=8
lane-views``, then ``signoff run signoff/dptrg_lane.toml --record`` and, with
the pending list brought up to date, once more in full. The layout now has the
scan outputs' port buffers of the scan stitching and the finish stage's
hold-only repair pass, which the second pass predated.

Placement repairs setup since commit e4b1b67; on the lane it found nothing to
repair (+0.619 ns with a margin of 0.15 ns), so the chain removal and second
pass of commit 267b9f9 have nothing to act on here. That is read from this
run's log; the lane was not placed again with that commit.

Four finish runs stopped and decided the fix of the fifth
---------------------------------------------------------

- With the long-wire buffering that the finish stage had gained after the
  second pass, CUGR left the
  new net between a driver and its buffer without a route::

      [ERROR GRT-0076] Net long_wire_05809 does not have route guides.

- Without it, CUGR left ``net4445``, a placement buffer's net of six pins
  whose cells the repair had moved, without a route (the same message).
- FastRoute, tried in place of CUGR, crossed the SRAMs on Metal5 between their
  straps: the detailed router stood at 390 violations, shorts of four nets to
  VDD and VSS, unchanged over 60 rounds; with Metal5 over the SRAMs taken out
  of FastRoute's capacity it stood at 107. Both runs were stopped.

The finish stage now computes pin access points again before CUGR's route,
and the route completes. Nets of resized cells also lose their wires now.

Fifth run
---------

================ ======== ========================== ==========================
stage            time     setup slow, core / lane    hold fast, core / lane
================ ======== ========================== ==========================
place            42 s     +0.619 / +1.545 ns         ideal clocks
groute           51 s     +0.318 / +1.157 ns         ideal clocks
cts              18 s     +0.155 / +0.917 ns         +0.034 / +0.031 ns
scan hold        4 s      shift +6.310 / +6.263 ns   shift +0.104 / +0.103 ns
route            1279 s   -1.101 / -2.047 ns         -0.052 / -0.020 ns
finish           941 s    +0.037 / -1.490 ns         +0.051 / +0.029 ns
================ ======== ========================== ==========================

Global-route overflow 10 at the global-route stage and 155 at the routing
stage's route. The router ends with 3 violations and the finish stage's with 2,
shorts of one net to VDD on Metal5 under the SRAM straps. Utilization 59% by
the flow's count (cells and macros over the core).

Sign-off, in full (first run, with the pending list of the second pass)::

    PASS  lock, design, size, structure, placement, antenna, crossings, grid,
          parasitics, equiv, corners, macros, constrained, clocks, sdc,
          exceptions, coverage, bench, gatesim (24 of 24), rtl, power
          (23.04 mW), ir, mutants, drc, goals, faults
    FAIL  slack: setup/func/slow -1.4897 ns, u_decode.symbols[15] to
          u_descramble.descrambled[27], 3 of 3,611 endpoints; hold passes in
          both modes
    FAIL  electrical: slew 48 pins at the slow corner (4.802 ns at most, against
          2.507), 19 at the typical corner (the SRAM address pins, 0.80 ns
          against 0.476); capacitance 15 pins (433.3 fF, against 300); the
          scan outputs' port buffers pass
    FAIL  routing: one short, VDD to net5444 on Metal5 at 487.280, 483.840 um
    FAIL  lvs: the same short; the other 9 items pass
    figures: setup_slack_ns -1.4897, hold_slack_ns +0.029436, power_mw 23.044,
             cell_area_um2 230,510, wire_length_um 920,360

The rows of the hold and port-buffer misses were removed from the pending list
and the short, the typical-corner slew and the new figures entered. The second
whole run ended OPEN with 27 checks passing, and setup, slew, capacitance and
the short to VDD (routing, LVS) stood in the pending list.
