Top, placement on the merge's registered high-water bits
=========================================================

The RTL of commit 66e64d5 (its logic; that commit adds only a comment to the
RTL placed here) and the flow of commit d887bc8, on the partition's abstract
of run lane-routed-third: synthesis, floorplan, grid and placement by the
stage scripts with the Makefile's settings of the top, at eight threads, in a
build folder of its own. Placement only; the placed layout is in
``top_placed_third_place.png``.

The first try stopped in scan stitching: the four new flops made one strip of
551 flops (FLW-0105), which commit d887bc8 prevents.

::

    [INFO FLW-0173] Removed 197 chained repair buffers.
    [INFO FLW-0173] Removed 90 chained repair buffers.
    [INFO FLW-0131] placed, clk_core: setup slack -1.092 ns at the slow corner, hold slack -0.420 ns at the fast corner.
    [INFO FLW-0131] placed, clk_lane: setup slack 2.993 ns at the slow corner, hold slack 1.278 ns at the fast corner.

Repair reached -0.968 and -0.927 ns in its two passes. The paths from the lane
levels through the high-water decode are gone; the worst now run from the
registered lane timestamps (``u_core.u_merge.stamp_q``) to the skip decision
(``skip_near_q``) and the timestamp differences (``difference_q``), 15 of the
report's paths missing. Ten chains of 549 and 550 flops.
