Top clock tree: buffer sizes, scan order and leaf balancing (trial)
===================================================================

The clock-tree and shift-hold stages of the top, at four threads, on two
placements: that of run top-full-second (its global-route database, with
the partition views of run lane-full-first) for the buffer sizes and the
scan order, and that of run top-trial-floorplan for the leaf balancing.
RTL 66e64d5.

Why: the top's tree stage put 1,445 functional hold buffers into the
strip, and the shift-mode stage 1,386 more. Of the functional ones, 466
drive a scan data pin directly and most of the rest are chained behind
them: chains are stitched by location before the tree exists, so that
neighbours in a chain hang on different leaf nets (4,369 of about 5,500
links). The tree builder also took its root buffer, sg13g2_buf_16, for
every branch and leaf (``[INFO CTS-0051] Sink buffer is sg13g2_buf_16.``),
1,803 of them, 87,362 um2 of clock cells in the strip.

========================== ================= ================= =================
figure                     as built          scan reordered    and buffer sizes
========================== ================= ================= =================
scan links between leaf    4,369             1,466             1,465
nets
hold buffers, functional   1,445             1,200             1,199
hold buffers, shift        1,386             968               not run
clock cells                87,362 um2        not counted       56,246 um2
register arrivals, slow    2.99 to 3.96 ns   2.99 to 3.96 ns   3.35 to 4.29 ns
setup after repair, core   -1.260 ns         -1.272 ns         -1.243 ns
========================== ================= ================= =================

Both are in the flow since commit 8f9eb30: ``flow/scan_reorder.tcl`` walks
each chain again after the tree, leaf net by leaf net, in nearest-neighbour
order, keeping a synchronizer's stages together; the tree takes
sg13g2_buf_8 branches and sg13g2_buf_4 leaves. With the smaller buffers the
arrivals moved 0.35 ns later (the partitions' pin delay chains follow the
top's tree), and the spread stayed about 1 ns.

Leaf balancing, not kept: on the placement of run top-trial-floorplan, the
1,142 leaf buffers' registers arrived at 3.274 to 4.153 ns (slow corner,
placement estimates). Buffers in front of every leaf more than 0.15 ns
before the ninetieth percentile (3.817 ns), 947 of them, narrowed that to
3.667 to 4.291 ns, but the stage then stopped in the electrical repair
that follows, twice, once with the new nets marked as clock nets and once
without:

::

    Signal 11 received
     4# rsz::RepairDesign::repairDriver(sta::Vertex*, bool, bool, bool, int, bool, sta::Scene*, int&, int&, int&, int&, int&)

The top's own spread of about 1 ns (0.68 ns at sign-off in run
top-full-second) stays open. Not run: routing or sign-off of any of these
trees.
