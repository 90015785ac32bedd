Lane with repeaters on the scan links across the macro band: SIGNOFF PASS
=========================================================================

The lane built by ``make THREADS=8 lane-views`` in a clone of commit
ac2d14f with the files of commit 405a8b1 (the same content as that
commit, to which the clone was then moved; RTL 66e64d5), and
``signoff run -j 8 signoff/dptrg_lane.toml --record`` in full on it. The
placement database is byte-identical to that of run lane-routed-eighth
(compared by checksum at eight threads), and so is the clock-tree database
with and without the scan flow's refactoring of commit ac2d14f.

What changed
------------

The net that run lane-routed-eighth left open was not a band-crossing net
with its repeater at the far mouth, as that record says. Its register,
``u_write.write_data[21]`` at (621, 508) um north of the band, drives a
hold buffer beside it and the scan data pin of
``u_descramble.descrambled[21]`` at (517, 190) um south of it: a scan link
that the reordering along the clock tree (after the placement stage's band
buffering) had led across the band. The estimates saw that link straight
over the macros; routed, it went round them by the west channel. Seven
links of the routed lane of run lane-routed-eighth crossed the band this
way, one of them over its limits.

- ``flow/lane_band.tcl`` holds the band's geometry and the repeater
  insertion of the placement stage, and the clock-tree stage calls it again
  right after the scan reordering and before its repair, for any net whose
  loads are across the band and are not band repeaters already: nine scan
  links got a ``sg13g2_buf_4`` at the channel's mouth on their loads' side
  (``FLW-0224``). The routed lane has no scan link across the band (a
  script over the final database, counting the links whose driver and scan
  data pin lie on opposite sides: 7 in run lane-routed-eighth, 0 here).
- The ECO round sizes these repeaters up with the band repeaters.
- The finish stage's repair and the ECO round legalize only the cells that
  they added or resized, every other cell locked (``flow/eco_place.tcl``).
  With the whole layout legalized, a first build of this change moved 1,364
  cells between the routing stage and the end, the clock tree's dummy
  loads among them, so that clock nets were routed again and ``clk_lane``
  ended at -0.059 ns of hold at the fast corner after the ECO round (a
  capture clock 0.32 ns late through the band's clock buffer). With the
  lock, the nets that the finish repair touched fell from 168 to 36 and
  those of the ECO round from 684 to 384.

Figures
-------

=============================== ==================== ====================
figure                          lane-routed-eighth   lane-routed-ninth
=============================== ==================== ====================
setup, slow corner              +0.334 ns            +0.356 ns
hold, fast corner               +0.052 ns            +0.026 ns
slew pins over, slow corner     3 (2.59 ns), one net 0
capacitance pins over, slow     1 (406.9 fF)         0
antenna nets                    0                    0
clock skew, clock-pin slew      0.571 ns, 121 ps     0.614 ns, 123 ps
DRC, LVS, router violations     pass                 pass
drop at the workload            0.125% (1.50 mV)     0.124% (1.48 mV)
power at the workload           22.99 mW             23.01 mW
sign-off's utilization           59.5%                59.4%
=============================== ==================== ====================

The flow's own figures after the ECO round: setup +0.356 ns (``clk_core``)
and +0.737 ns (``clk_lane``), hold +0.064 and +0.026 ns. The worst hold
path is the write data into the upper macro's ``A_DIN[5]``. The final
database holds 13,672 instances other than fill (24,305 fill cells) and
324 hold buffers. The worst slew of a macro pin is 0.546 ns at ``B_BIST_ADDR[1]``
against its 0.595 ns.

Sign-off, as run: **FAIL**, 29 checks passing. Electrical failed only on
the two pending rows of run lane-routed-eighth, which sign-off asks to
remove since nothing fails under them. With the rows removed (commit
a75a4d4), sign-off's electrical check on the same layout passes 19 of 19
items (``--only lock,electrical,goals``; goals cannot be judged in such a
subset, since the other checks' figures are missing). Every other check
passed in the full run: antenna 0 nets, DRC and LVS clean, routing with no
open or short, clocks (skew 0.614 ns, clock-pin slew 122.9 ps against
150 ps), IR 0.124% at VDD and 0.109% at VSS, goals (die 749,044 um2
against at most 750,000), the bench, coverage (lines 99.2%, branches
99.0%) and mutants (29 of 30, control 20 of 20).

Sign-off again in full on the same layout, with the rows removed, in the
same clone moved to commit 469803a (whose flow builds the lane through
other procedures, so the layout was not rebuilt; ``signoff run -j 3
signoff/dptrg_lane.toml --record``): **SIGNOFF PASS**, 30 checks passing,
not applicable: frozen, rebuilt, levels and record. The figures it wrote to
``signoff.csv`` are the first run's, unchanged.

Drop maps of this sign-off (``make ir-maps-lane``): ``ir_lane_routed_ninth_VDD.png``
and ``ir_lane_routed_ninth_VSS.png``; worst 1.483 mV (0.124%) on VDD at
(475.4, 502.7) um, just north of the macro band, and 1.313 mV (0.109%) on
VSS at a clock buffer beside it; at the macros 0.04 mV or less.

Picture: ``lane_routed_ninth_final.png`` (routed wires by layer), drawn by
the picture rule's script (``IMAGE_STAGE=final flow/image.tcl``) on this
build's final database, called directly with the rule's settings, since at
the later commits the make target would first build the lane again.
