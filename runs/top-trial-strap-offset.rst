Top: the TopMetal1 straps missing over lane 2 (trial)
=====================================================

Over lane 2 the top's grid has only stubs of its TopMetal1 straps, north
and south of the partition, where the other three partitions are crossed
by the same straps end to end (runs/top_full_sixth_final.png, supply
straps). This trial looks for the cause. It reads the top's ``pdn.odb``
and ``floorplan.odb`` of the build of run top-full-sixth (commit d41cd55)
in OpenROAD, lists the partitions' TopMetal1 supply pins in the top's
coordinates and the top's vertical TopMetal1 shapes on each net, and runs
the top's grid script (pdngen, two threads) again on that floorplan with
only the TopMetal1 stripe's offset changed. Neither the flow nor the
release build was changed.

What the layout has
-------------------

The partition's own TopMetal1 straps (its supply pins, 2.2 um wide, one
every 18.9 um, alternating VSS and VDD) and the top's (the same width and
pitch) land at different phases on each partition, since the partitions
stand 852 um apart, 45.08 times the strap spacing, and lanes 2 and 3 are
mirrored. The top's grid script ran on the floorplan at the committed
offset and at two others (7.95 um, and 27.20 um, which puts the straps
at the phase farthest from the pins of the other net). The gap between a
top strap and the nearest partition pin of either net, and what pdngen
left over each partition:

=========== =========== ================== ================== ==================
partition   orientation offset 9.45 um     offset 7.95 um     offset 27.20 um
                        (committed)        (trial)            (trial)
=========== =========== ================== ================== ==================
lane 0      R0          5.84 um, crossed   4.34 um, crossed   4.69 um, crossed
lane 1      R0          4.34 um, crossed   2.84 um, stubs     3.19 um, stubs
lane 2      MY          2.00 um, stubs     3.50 um, crossed   3.15 um, stubs
lane 3      MY          3.50 um, crossed   5.00 um, crossed   4.65 um, crossed
=========== =========== ================== ================== ==================

In all three grids pdngen drops every top strap over a partition where
the gap to a pin is 3.19 um or less, of either net (at 27.20 um the pin
3.19 um away on lane 1 is of the strap's own net), and keeps those at
3.50 um or more. The layer's spacing rule in the technology LEF is
1.64 um, so the rule that pdngen applies there is a larger one that this
trial did not identify. pdngen reports nothing when it drops them (the
stage log has no warning).

What it means
-------------

The top's straps over a partition are not joined to the partition's pins;
they carry current north and south between the TopMetal2 straps, beside
the partition's own straps. Lane 2 lacks them, and is the top's worst
drop spot (0.7266% in run top-full-sixth, within the 0.96% budget). The
pins' phases modulo 18.9 um are 9.91, 11.41, 3.25 and 4.75 um on lanes 0
to 3, so no offset of the top's stripe keeps more than 3.17 um from all
four, and a change of the offset alone cannot cross every partition. A
partition pitch that is a multiple of 18.9 um would give each of the two
orientations one phase, and a top stripe between them could then clear
both. Neither was made: the release is built from the flow as it stands.
