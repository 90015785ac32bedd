Lane with read registers at the macro pins and the tree builder's own buffers
=============================================================================

The lane built by ``make THREADS=8 lane-views`` in a clean clone at commit
8222ec1 (RTL 66e64d5), and ``signoff run`` in full on it. Against run
lane-routed-sixth it moves the registers that a macro's read data feeds to
the macro's pins when they lie more than 150 um away (9 of them, the lower
macro's read registers north of the band), and it keeps the tree builder's
own buffer choice. At commit 1c1bb61, a rebuild from synthesis to the
clock tree gave byte-identical placement and clock-tree databases.

Sign-off: **FAIL**, 27 checks passing; antenna, slack and electrical
failed.

=============================== ==================== ==================== ====================
figure                          lane-routed-fifth    lane-routed-sixth    lane-routed-seventh
=============================== ==================== ==================== ====================
setup, slow corner              +0.198 ns            -0.058 ns            -0.229 ns (1 endpoint)
hold, fast corner               +0.055 ns            +0.045 ns            +0.052 ns
slew pins over, slow corner     21 (1.097 ns)        0                    0
capacitance pins over, slow     10 (412 fF)          1 (300.2 fF)         3 (372.2 fF)
clock-pin slew, typical         passes               206.24 ps            117.29 ps (passes)
antenna nets                    0                    1                    3
clock skew (sign-off)           0.706 ns             0.960 ns             0.548 ns
global-route overflow, route    17                   not counted          2
drop at the workload            0.133%               0.093%               0.125% (1.50 mV)
power at the workload           22.99 mW             19.83 mW             22.94 mW
placed cells                    13,476               13,706               13,692
=============================== ==================== ==================== ====================

The routed layout met setup at the routing stage (+0.148 ns on extracted
parasitics). The finish stage's repair on extracted parasitics then added
fanout buffers whose nets it could not estimate, and one of them, a
sg13g2_buf_1 that drives eight comparator inputs across the north half,
ended with 331 fF and 1.73 ns of delay on the worst path:

::

    1.85 ^ u_read.rd_word[13]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    4.20 ^ fanout6261/X (sg13g2_buf_1)          0.33 pF  2.08 ns slew
    7.93 ^ u_read.rd_hits[8]$_DFF_PN0_/D
   -0.23   slack (VIOLATED)

Estimating the new nets on placement parasitics and repairing again (a
trial on this routed database) gave -0.338 ns. The other misses come from
the band buffering: three band repeaters or pin buffers have long input
wires that break the antenna rule (ratios 212.11 to 261.81 against 200),
which the flow's own diode rounds did not see, and a lane-side write-data
register drives 372.2 fF across the band to its repeater.

This is the third attempt at the lane's electrical items after runs
lane-trial-band and lane-routed-sixth. Each cleared the slew misses and cut
the capacitance misses, and each moved the worst setup path by up to a
quarter of a nanosecond, through the finish stage's repair on extracted
parasitics. The lane's rows in ``signoff/pending`` give the figures; what
limits them is that repair, which cannot estimate what it changes, and the
band crossing, which every fix lengthens or buffers. The record row is in
``signoff.csv``.
