Lane with band buffering, reordered scan and smaller clock buffers
==================================================================

The lane built by ``make THREADS=8 lane-views`` in a clean clone at commit
3c70a3f (RTL 66e64d5), and ``signoff run`` in full on it, with the bench of
commit 010fb33. It carries, against run lane-routed-fifth, the macro pin
buffers and band repeaters of run lane-trial-band, the finish stage's wider
margins, the scan chains reordered along the tree, and the tree's
sg13g2_buf_8 branches and sg13g2_buf_4 leaves.

Sign-off: **FAIL**, 26 checks passing; antenna, slack, clocks and
electrical failed.

============================== ============================ ============================
figure                         lane-routed-fifth            lane-routed-sixth
============================== ============================ ============================
setup, slow corner             +0.198 ns                    -0.058 ns (1 endpoint)
hold, fast corner              +0.055 ns                    +0.045 ns
slew pins over                 21 (up to 1.097 ns)          0
capacitance pins over          10 (up to 412 fF)            1 (300.2 fF)
clock-pin slew, typical        passes                       206.24 ps on 1 pin (150)
antenna nets                   0                            1 (ratio 222.49 against 200)
scan links between leaf nets   not counted                  1,074 to 385
hold buffers, tree and shift   226 and 42                   238 and 49
placed cells                   13,476                       13,706
power at the workload          22.99 mW                     19.83 mW
drop                           0.133%                       0.093%
============================== ============================ ============================

The band buffering did what run lane-trial-band showed: no slew pin is
over, and one register drives 0.2 fF more than its limit. Three new misses
came with the other changes:

- The worst path runs from the lower macro's read data, which leaves it at
  its south edge 5.65 ns after its clock at the slow corner, across the
  band through a repeater, to a read register north of the band
  (``u_read.read_data[58]``), whose clock also arrives 0.44 ns before the
  macro's. The fix moves such registers to the macro's pins before the band
  is buffered (commit 6545563).
- The tree's sg13g2_buf_4 leaves left one lane-side register at 206 ps of
  clock slew at the typical corner. The lane keeps the tree builder's own
  buffer choice since commit 8222ec1; the smaller buffers stay on the top,
  where they save a third of the clock cells.
- One read data net that the band repeater drives breaks the antenna rule
  on Metal2 (``read_data[43]`` at ``band_repeater_325671/A``), which the
  flow's three rounds of diodes did not catch.

Sign-off also asks to remove the pending slew row, since nothing fails
under it. Its record row is in ``signoff.csv``. The next clean build of the
lane is run lane-routed-seventh.
