Top at 8 comparators, strip sized as placed
===========================================

RTL of commit df668d3 and flow of commit 1b0ec55, ``make THREADS=8 top-place
top-groute top-image top-check``, with the abstract of the placed lane.

Three changes from the first top run went in together. The merge registers its
six pairwise timestamp differences before it compares them, which took the
lock decision off the critical path. The strip is sized for 54% utilization as
placed rather than as synthesized, since ties, port buffers and repair add
about 14%, and the west-edge pins now sit on the strip's edge only, where they
had crowded a corridor beside lane 0 and the AUX log. TopMetal1 is free over
the partitions, whose abstract no longer blocks it.

::

    [INFO FLW-0141] Top core 3418.56 x 1368.36 um (2.50:1), utilization 49.0% of 1567912 um2, 53.7% once placed.
    Total cells:                   33958
    [INFO FLW-0131] placed, clk_core: setup slack -1.167 ns at the slow corner, hold slack -0.714 ns at the fast corner.
    Total wire overflow:   3358
    [INFO FLW-0131] before repair, clk_core: setup slack -5.189 ns at the slow corner, hold slack -0.713 ns at the fast corner.
    [INFO FLW-0131] after repair, clk_core: setup slack -0.332 ns at the slow corner, hold slack -0.718 ns at the fast corner.
    [INFO FLW-0131] after repair, clk_lane: setup slack 1.595 ns at the slow corner, hold slack 2.763 ns at the fast corner.

After repair at global route the top's worst ``clk_core`` path is -0.332 ns,
inside the trial's bound of -0.36 ns. That path runs from the merge's
aligned-lane flags to the sequencer, with 2.9 ns of buffered wire between
them, because the placer put the two units far apart across the centre
region. A register at that boundary, or a region for the sequencer next to the
merge, is the next fix. The placed figure before repair, -1.17 ns, is the
same path with unbuffered wire.

The global route still overflows by 3,358 on the strip east of the centre,
where the merge, parser, sequencer and register file meet. The congestion map
is in ``top_groute_congestion.png`` of commit e04aadf (later runs replaced
that picture). Hold is negative from the partitions to
the merge's hit registers with ideal clocks and an abstract that carries no
clock latency, so it is judged only after the clock tree.

The whole design comes to 81,972 placed instances: 34,044 at the top after
global-route repair, of which four
are the partitions, and 11,983 in each lane.
