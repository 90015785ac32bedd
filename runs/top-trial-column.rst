Top on release 1.1's floorplan: a column beside the row (trials, not taken)
===========================================================================

The top of RTL 66e64d5 on release 1.1's floorplan (``FLOORPLAN=1.1``,
commit of this record; the floorplan has since left the flow, and commit
3436bba holds it, ``make FLOORPLAN=1.1 top-groute`` there), built at eight
threads in build folders of its own
on the 1:1.4 partition of run lane-trial-turned (its routed views). Each
trial was taken to the global route before the trees and judged there
against release 1.0 (run release-1.0: 557 overflows before the trees, 1,904
after them). The adoption rule of the specification (section Partition
outline and aspect) asks for at most 1,904 after the trees, with the
middle rows no fuller and timing there no worse. No trial came near it, so
none was taken through the trees, and ``FLOORPLAN`` stays 1.0.

The floorplan common to all of them keeps release 1.0's outline
(3,437.76 x 1,394.82 um), the keep-out, the AUX log on the north edge and
the pins on their edges. The partitions stand in a row from x = 398.40 um
to the east margin, 756 um apart (40 supply strap pitches, channels of
21.12 um), so that the top's TopMetal1 straps fall 9.69 um from the
partitions' supply pins on all four: each partition has the same 38 straps
over it, at the same offsets (17.55, 36.45 um and on), where release 1.0's
lane 2 had 2 and 42 stubs. The region above the row is 340 um high
(446 um in release 1.0), and the column west of the row is 367 x 1,017 um.
The lane bus pins follow their partitions and ``clk_lane`` stands in the
row's centre channel.

Trials
------

=========================== ========== ============ ================== ================= =================
trial                       overflow   gcells at    where (gcells at   strip middle      setup, placed /
                            before     100% or      100% or more)      third: mean,      global route
                            the trees  more                            90th percentile   before repair
=========================== ========== ============ ================== ================= =================
release-1.0                 557        0            none               47%, 66%          +0.29 / -6.58 ns
column (the plan)           15,826     379          column 204, pin    70%, 84%          +0.11 / -5.96 ns
                                                    row 168, strip 7
column, row 2.1 um higher   17,546     204          column 190,        not computed      n/a / -8.49 ns
                                                    strip 13
north capture (fallback)    35,259     1,589        strip under the    76%, 93%          +0.12 / -6.78 ns
                                                    capture macros
                                                    887, strip 111
split capture               11,495     186          pin row 168,       70%, 85%          -0.04 / -10.14 ns
                                                    strip 16, column
                                                    1
split, row 2.1 um higher    11,584     19           pin row 1, others  70%, 84%          +0.29 / -6.86 ns
                                                    18
column, density 0.45        32,791     3,600        column 3,154       68%, 82%          +0.17 / -5.52 ns
=========================== ========== ============ ================== ================= =================

*Column* is the plan's floorplan. The two capture macros are turned by 90
degrees at the top of the column, the low half against the west margin
facing east (R90), the high half facing west (R270), 129 um apart, each
with TopMetal1 straps of its own a quarter pitch from the top's, placed so
that two straps with via stacks cross each of their 200 supply pin shapes
(the floorplan check passes on this too). Global placement filled the
channel between them with the record FIFO and left the host configuration
and most of the capture logic in the region above the row (column density
25.9%, the region above the row 57.7%, 58.9% and 36.5% in its west,
middle and east thirds). The worst placed setup path was
``u_aux.u_aux_sync.stage[0]`` to ``u_aux.u_decoder.quarters[3]``
(+0.11 ns). Pictures: ``top_trial_column_units.png``,
``top_trial_column_congestion.png``.

The over-capacity gcells are in the column and in one row of gcells just
inside the partitions' north edge, at their pins. Raising the row by
2.1 um, so that the partitions' north edge falls in its gcell as in release
1.0, cleared that row (1 gcell) but not the total (17,546), so the column
is the limit. The column is a pocket: the partitions block Metal1 to
Metal5 on its east side and the die edge closes its west, so every net in
it leaves northwards through its free width, which the turned capture
macros narrow to the 110 um between their pin edges. Their 692 signal pins
and the logic between them share that channel.

*North capture* is the plan's fallback: the capture macros upright on the
north edge west of the middle, as in release 1.0, and the column for logic
alone (the west pins then run down the column's edge). Global placement
put the record FIFO and the host configuration in the column. The region
under the capture macros is 200 um high, and its overflow rose to 35,259.
The worst placed setup path was ``u_core.u_merge.high_level[3]`` to
``u_core.u_merge.guard[1]`` (+0.12 ns).
Pictures: ``top_trial_north_capture_units.png``,
``top_trial_north_capture_congestion.png``.

*Column, density 0.45* lowers the placement density (0.45, capped at 0.48,
against 0.62 and 0.66) by the ratio of the two strip heights, so that each
horizontal track of the shorter region above the row carries what it
carried in release 1.0. The spread cells filled the column under the
capture macros, whose nets all run north through the same channel, and the
overflow doubled. The worst placed setup path was
``u_core.u_sequencer.stage_q[2]`` to ``u_core.u_sequencer.expire_q``
(+0.17 ns). Pictures: ``top_trial_column_density_units.png``,
``top_trial_column_density_congestion.png``.

*Split capture* takes one capture macro out of each bottleneck: the low
half turned at the top of the column, facing east onto 228 um of logic,
and the high half upright at the north-west corner, as in release 1.0. The
column no longer overflows (1 gcell), and the overflow fell to 11,495,
most of the over-capacity gcells again in the row at the partitions' pins.
With the row raised by 2.1 um as above that row cleared as well (19 gcells
at capacity in all), but the overflow stayed at 11,584, on 17,528 nets,
spread over the region above the row, whose middle third is 70% full on
average against 47% in release 1.0. This is the overflow of the shorter
region itself, and six times what release 1.0 may have after the trees.
The worst placed setup paths were ``u_core.u_merge.valid_q[0]`` to
``u_core.u_merge.guard[1]`` (-0.04 ns) and, with the row raised,
``u_core.u_merge.high_level[0]`` to ``u_core.u_merge.condition_hits[103]``
(+0.29 ns). Pictures: ``top_trial_split_capture_units.png``,
``top_trial_split_capture_congestion.png``.

A further trial fenced the register file, whose nets crossed 45% of the
hottest gcells of the first trial (the merge 31%, the host configuration
10%), into the column of the north-capture floorplan. Timing-driven global
placement stopped in the resizer (``RSZ-2008 buffering pin ... wire step
options empty``) after adding 5,207 buffers on 1,167 nets, 305 of them long
wires out of the column, and detailed placement could not legalize the
fenced cells (``DPL-0036``). It gave no global route to compare. Two more attempts ended the same way:
the same fence with global placement that is not timing-driven (detailed
placement failed, ``DPL-0036``, and its global route had not finished
after 20 minutes when it was stopped), and the column trial with a
placement blockage of 20% density between the capture macros, to keep that
channel for their own wiring (detailed placement could not place 11 cells,
among them two of the capture macros' tie cells, ``DPL-0036``).

What limits it
--------------

In release 1.0 the middle of the region above the row was already 75 to 90%
full after the trees. With that region 24% lower, the column beside the row
would have to take about a quarter of its wiring, and it cannot: whatever
the column holds is wired north through its own width, which the capture
macros halve, while the units that fill the middle (register file, merge,
sequencer) are bound to the partitions' read ports and to each other. The
partition at 1:1.4 therefore stays unused at the top, and the top keeps
release 1.0's floorplan. The rule that adopts the new floorplan was not
met by any of the trials; the best, the split capture macros, overflowed
11,495 times before the trees against 557.

The top's grid script warned 200 times that no via was inserted between
TopMetal1 and TopMetal2 (``PDN-0110``), where a TopMetal2 strap only grazes
the north end of a partition's supply pin; release 1.0's had no such
warning. Each pin is joined by the straps that cross it in full, and the
power grid check found every shape connected.

Not done: clock trees, the global route after them and routing on any of
these floorplans; the insertion delay at the column (finding T1) and the
register read-back's tree (finding G1) were therefore not measured here.
