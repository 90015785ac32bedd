Layout of main's RTL with the ECO round's buffer list mended (run rtl-eco-layout)
=================================================================================

This run lays out main's RTL again, both levels from scratch on a machine
whose build cache was empty, in the workplace's build (``make THREADS=8
lane-views``, then ``make THREADS=10 top-views``). The RTL is that of
commit 134d8df. The lane's inputs are those of commit 9e6ce44, and the
top's inputs up to its finish stage are those of run rtl-loss-layout. Its
ECO stage has two changes to flow/top_eco.tcl: the first round's
repair_design keeps the delay cells out of its buffers (commit ceb8801),
and the timing graph is built again after that repair (commit 01e48c7).
The lane was signed off. The top was not: its ECO stage ended at -0.188 ns
setup, and no own checks or sign-off of the top were run.

Lane
----

The lane's stages took 43 s (placement), 65 s (global route), 31 s
(trees), 1,074 s (routing), 597 s (finish) and 306 s (ECO round) at eight
threads. The ECO round ended at +0.085 ns setup and +0.044 ns hold on
``clk_core`` on the flow's extraction, as in run rtl-loss-layout.
``signoff run -j 4 signoff/dptrg_lane.toml --record`` in a clean clone of
commit ceb8801 holding this lane: **SIGNOFF PASS**, 30 checks passed, the
lock compared (not applicable: frozen, rebuilt, levels, record). Its 14
figures equal the lane's rows of ``signoff.csv`` (setup +0.085 ns, hold
+0.044 ns, 23.587 mW), which the record left unchanged. In the same clone
``make THREADS=4 check-latency check-xstate lane-check check-scan-lane``
passed: latency, the four-state reset check, the floorplan and scan check
(0 failures) and scan shift through all six chains.

Top stages
----------

============= ======== ==================== ====================== ============
stage         time     setup ``clk_core``   hold ``clk_core``      overflow
============= ======== ==================== ====================== ============
synthesis     29 s     n/a                  n/a                    n/a
placement     122 s    -0.581 ns            -0.354 ns (ideal)      n/a
global route  162 s    +0.114 ns repaired   -0.350 ns (ideal)      650
trees         228 s    -0.481 ns repaired   -0.270 ns              n/a
tree stage    300 s    -0.260 ns repaired   -0.131 ns              2,278
routing       6,430 s  -0.775 ns extracted  -0.207 ns extracted    2,255
finish        115 s    -0.775 ns            -0.207 ns              n/a
============= ======== ==================== ====================== ============

Setup is at the slow corner, hold at the fast corner, on the flow's own
estimates or extraction. Placement repeats run rtl-loss-layout's figures;
from the global route on they differ (654 overflows there and -0.225 ns
after repair in that run), with the same inputs and thread count, built in another folder.
The cause was not traced. Detailed routing went from 26,912 violations after
its first round to none after its twelfth. The antenna rounds found 271, 19
and 1 nets, each rerouted to no violation, and the last antenna check found
none. Wire 4,547,192 um; design area 84% of the core. After routing, the
worst setup endpoints are the sequencer's ``running`` into
``count_counted[2]`` (-0.77 ns), the host's ``request_address[6]`` into the
stage clock gates' enables (-0.75 ns) and the merge's ``rotation[7]`` into
``condition_hits`` (-0.51 ns). The worst hold endpoint is the BIST write
enable into the high capture macro (-0.21 ns).

ECO stage
---------

Delay cells as fanout buffers. In run rtl-loss-layout the first round's
extraction read -2.191 ns behind two sg13g2_dlygate4sd3_1 cells that the
round had put on the host's write data bit 21. The round's repair_design
runs with sg13g2_buf_1 and sg13g2_buf_2 marked dont-use. The resizer keeps
only the buffers whose footprint holds more than half of those not marked,
and takes the one of highest drive resistance for its fanout buffers.
``report_buffers -filtered`` on the kit's slow Liberty shows the list. With
the flow's own marks, the buffers' footprint (BU) holds five of eight and
only sg13g2_buf_1 to sg13g2_buf_16 stay. With the two buffers marked too,
BU holds three of six, so every footprint stays, and the delay cells,
at 6,257 to 6,280 ohm, are the weakest buffers. Trial sessions on
this run's finished database ran the round's clock steps and repair_design
alone. The repair added 27 fanout buffers: all sg13g2_dlygate4sd3_1 with
sg13g2_buf_1 and sg13g2_buf_2 marked, and all sg13g2_buf_4 with the delay
cells marked as well. Commit ceb8801 marks the
delay cells in that repair, and the round's log lists the buffers it may
use: sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16.

A crash after the repair. With commit ceb8801 the first round stopped
twice, at 10 and at 4 threads, in its first timing search after
repair_design (find_timing_paths in the step for hold delay cells). Both
times it was signal 11 in ``Sdc::isLeafPinClock``, reached from
``dbNetwork::id`` on a pin that the graph still held. Four trial sessions
ran the same steps and that search without the crash, two of them with the
flow's marks, at 3 and at 10 threads. Commit 01e48c7 builds the timing graph again after the
repair and reads the round's SPEF back, since the rebuild alone drops the
parasitics: on the finished database the worst setup slack read -0.77 ns
before the rebuild, +0.90 ns after it and -0.77 ns with the SPEF read back.
With that commit the stage ran on.

Round 1 swapped 19 partition clock delay cells (the four partitions' pins
from 3.557 to 3.870 ns to 3.909 to 3.921 ns, target 3.910 ns). It removed
1 and added 13 gate delay buffers and sized two clock leaves up. Its
repair_design inserted 45 buffers in 70 nets. It then moved 4 loads ahead of
hold delay cells, resized 16 drivers and added 18 buffers on the
extraction's slew and capacitance, buffered 11 weak setup drivers and
repaired hold. Its estimates read -0.832 ns after those repairs and
-0.723 ns after resizing. Its extraction read **-0.504 ns setup and
+0.020 ns hold**. The worst paths are the host's ``request_address[6]``
into the enables of stage 6's count and mask clock gates. That net ends in
a sg13g2_buf_16 that drives 0.63 pF at 1.47 ns of slew into the gate's
enable pin, and the next endpoint is at -0.31 ns. Round 2's estimates read
-0.504 ns after its repairs and +0.072 ns after resizing; its extraction
read -0.267 ns setup and +0.037 ns hold. Round 3's estimates read
+0.105 ns after resizing; its extraction read **-0.188 ns setup and
+0.037 ns hold**, where the ECO stage ends. Its worst endpoints are stage 6's count clock
gate enable from ``request_address[6]`` (-0.19 ns) and stage 5's
``timeout[5]`` into the sequencer's ``expire_q`` (-0.18 ns). The top's views were then
written (``make top-views`` ended). Setup is missed, so the top was not
taken to its own checks or sign-off in the time left.

Pictures: ``lane_rtl_eco_layout_units.png`` and ``rtl_eco_layout_units.png``
(the lane and the top placed, cells by unit, drawn by ``make lane-image
top-image`` from this run's placement databases). In the top's picture the
host configuration sits at the strip's west end and most of the register
file east of the middle, which the stage clock gates' enable paths cross.

Excerpts
--------

In ``excerpts/rtl-eco-layout/``:

- ``lane_signoff.txt`` is the lane's sign-off output.
- ``lane_own_checks.txt`` is the lane's own checks.
- ``top_stages.txt`` has the top's stage figures and times.
- ``top_route_paths.txt`` has the routed top's worst endpoints.
- ``top_eco.txt`` has the ECO stage's log lines, for both commits.
- ``top_eco_round1_path.txt`` has round 1's worst endpoints and path after
  extraction.

Each file's first line names the command that made it.
