Lane partition, second routing pass
===================================

RTL of commit 4733e22 (descrambler states precomputed, BIST busy flag masked in
test mode) and the flow of commit a2b00d3, ``make THREADS=8 lane-finish``,
then ``signoff run signoff/dptrg_lane.toml`` in full on the final database.
Three runs were made; the first two stopped and decided the fixes of the
third.

First run: stopped in the finish stage
--------------------------------------

The routed lane's parasitics are now extracted per corner and scaled as
sign-off scales them (1.12 at the slow corner, 0.88 at the fast one). On the
routed database of the first pass this reproduced sign-off's -0.382 ns exactly,
where the nominal extraction had shown -0.174 ns.

The finish stage then stopped twice. Its incremental route used FastRoute, whose
guides over the macros the detailed router refuses::

    [ERROR DRT-0352] Input route guides are congested.

and CUGR, used instead, crashed in its incremental call when the session had
not routed globally first (``grt::CUGR::updateDbCongestion``). The stage now
routes the whole design globally with CUGR first, then incrementally; nets
that keep their wires are not routed again. The antenna rounds clear the
congestion marks that the antenna repair's own route leaves on guides.

Second run: scan enable unbuffered
----------------------------------

Moving the scan-enable buffering from the clock-tree stage into placement left
one net with all 1,693 scan-enable pins: repair skipped the net of a buffer
inserted in the same session. The case analysis on ``scan_en`` is now lifted
before the port buffers, which buffer it, and repair builds its tree (largest
net 9 pins). The scan shift simulation then found chain 1 broken by the BIST
busy flag, which reset the lane-side reset synchronizer during shift; the RTL
masks it in test mode.

Third run
---------

================ ======== ========================== ==========================
stage            time     setup slow, core / lane    hold fast, core / lane
================ ======== ========================== ==========================
place            44 s     +0.619 / +1.545 ns         ideal clocks
groute           48 s     +0.266 / +1.157 ns         ideal clocks
cts              19 s     +0.155 / +0.917 ns         +0.034 / +0.031 ns
scan hold        4 s      shift +6.310 / +6.263 ns   shift +0.104 / +0.103 ns
route            1212 s   -1.562 / -2.219 ns         -0.055 / -0.008 ns
finish           635 s    -0.215 / -1.500 ns         -0.017 / -0.035 ns
================ ======== ========================== ==========================

Figures after routing are on the scaled extraction. The router ends with 2
violations and the finish stage's rerouting with 1.

Sign-off, in full (``SIGNOFF FAIL``, 25 checks passed)::

    PASS  lvs, drc, antenna, grid, placement, macros, equiv, rtl, power, ir,
          coverage, mutants (all and control), bench, corners, parasitics,
          clocks, sdc, constrained, exceptions, faults
    FAIL  slack: setup/func/slow -1.5003 ns, u_decode.symbols[15] to
          u_descramble.descrambled[27]; 3 of 3611 endpoints miss;
          hold/func/fast -0.0347 ns, 6 endpoints; hold/shift/fast -0.0347 ns, 1
    FAIL  electrical: slew 6 pins (u_descramble.descrambled[28]/D 4.32 ns, at
          most 2.51); capacitance 7 pins (u_read.read_data[46]/Q 362 fF, at
          most 300); port_buffers: the six scan outputs
    FAIL  structure: 14 unread configuration write data bits not listed
    FAIL  crossings: no [[crossing]] entries
    FAIL  gatesim: the capture wrapper's BIST-switching assertion fires at the
          first clock edge from a random start state, before the reset acts
    ERROR record: no row in runs/signoff.csv yet
    figures: power_mw=22.883 ir VDD 1.75 mV (0.146%) VSS 1.16 mV
             setup_slack_ns=-1.5003 hold_slack_ns=-0.0347
             cell_area_um2=2.3082e+05 die_area_um2=7.4904e+05

The structure and crossings items pass once the configuration lists the
unread bits and the crossings (run ``--only structure,crossings``). The
gate-level start is the bench's: its resets were low from time 0 without an
edge, so in a run from random flop states the asynchronous resets acted only
at a clock edge, and registers behind a closed clock gate kept their start
values. At time 0 the bench now drops both resets with an edge while test
mode holds the synchronized resets inactive, then ends test mode, so every
synchronized reset falls before the first clock edge; ``--only
bench,gatesim`` on the same netlists then passes all 24 runs. The scan outputs
get port buffers, and the finish stage a second, hold-only repair, in the
committed flow; this layout was made before them.

The setup and slew misses are one cause. The descrambler's output register
sits north of the macro band while its XOR gates sit south, and a net that
crosses the band can only pass through the 100 um west channel, since the
macros block Metal1 to Metal4 and Metal5 runs east to west. The router
detours such a net by up to a millimetre (0.33 pF on an ``xnor2_1``); the
global routes that timing repair sees do not show it. Keeping the lane side's
registers south of the band, by a region or by the placement of the write
registers, is the next fix.
