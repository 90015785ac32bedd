Lane with the resizing ECO in its finish stage
==============================================

The lane built by ``make THREADS=8 lane-views`` in a clean clone at commit
b32098d (RTL 66e64d5, bench 010fb33), and ``signoff run`` in full on it. Its
routed database is byte-identical to that of run lane-routed-seventh, and
so is the database after the finish stage's repair (checked in a second
build at the same commit); the new ECO round of the finish stage
(``flow/eco.tcl``, run lane-trial-eco) then resized 200 band repeaters and
pin buffers and 6 drivers, repaired setup by sizing alone and routed 653
touched nets again.

Sign-off, as run: **FAIL**, 27 checks passing. Antenna and slack failed
only on the pending rows left from run lane-routed-seventh, which sign-off
asks to remove since nothing fails under them; electrical failed on one
net. With the rows updated (the commit after this record), sign-off's
lock, antenna, parasitics, slack and electrical checks on the same layout
give antenna and slack passing and electrical **OPEN**, so the lane's only
open item is that net.

=============================== ==================== ==================== ====================
figure                          lane-routed-fifth    lane-routed-seventh  lane-routed-eighth
=============================== ==================== ==================== ====================
setup, slow corner              +0.198 ns            -0.229 ns            +0.334 ns
hold, fast corner               +0.055 ns            +0.052 ns            +0.052 ns
slew pins over, slow corner     21 (1.097 ns)        0                    3 (2.59 ns), one net
capacitance pins over, slow     10 (412 fF)          3 (372.2 fF)         1 (406.9 fF), one net
antenna nets                    0                    3                    0
clock skew, clock-pin slew      0.706 ns, passes     0.548 ns, 117 ps     0.571 ns, 121 ps
DRC, LVS, router violations     pass                 pass                 pass
drop at the workload            0.133%               0.125%               0.125% (1.50 mV)
power at the workload           22.99 mW             22.94 mW             22.99 mW
placed cells, utilization       13,476, 54.6%        13,692, 55.0%        13,700, 55.0%
=============================== ==================== ==================== ====================

The one net left is driven by the lane-side write-data register
``u_write.write_data[21]``. Its band repeater stands at the west channel's
far mouth, so the register itself drives the whole crossing (406.9 fF), and
the next flop of its scan chain (``u_descramble.descrambled[21]``) sits on
the same net and sees 2.59 ns of slew at its scan data pin against
2.507 ns. A repeater at the near mouth would leave the register a short
wire; that change to the band buffering has not been built. The bench,
coverage and mutants of this run: 12 runs pass, lines 99.2% and branches
99.0%, 29 of 30 mutants and 20 of 20 of the control logic caught. The
record row is in ``signoff.csv``.

Pictures: ``lane_routed_eighth_units.png`` (placed cells by unit; the band
repeaters stand at the two mouths of the west channel) and
``lane_routed_eighth_final.png`` (routed wires by layer), made by the flow's
picture rules on this build.
