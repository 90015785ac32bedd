Lane ECO by resizing on the finished database (trial)
=====================================================

Two rounds of an ECO on the finished database of run lane-routed-seventh,
at eight threads in a build folder of its own, each followed by sign-off's
parasitics, slack, clocks, electrical, antenna and routing checks. The
first is the round that the finish stage has run since commit b32098d
(``flow/eco.tcl``).

Why: run lane-routed-seventh missed setup by 0.229 ns on a path through a
sg13g2_buf_1 fanout buffer that the finish stage's repair had added without
an estimate of its net (331 fF), and three band repeaters or pin buffers had
input wires long enough to break the antenna rule (ratios 212.11 to 261.81).
A repair on extracted parasitics that adds nets cannot be trusted here, so
this one adds none.

Round one: the 200 band repeaters and macro pin buffers one size up, the
drivers over 270 fF one size up (6), and setup repaired by sizing and pin
swaps alone (``repair_timing -skip_buffering -skip_gate_cloning
-skip_buffer_removal``); 653 touched nets routed again.

Round two: the same, and then the far half of the loads of each driver
still over 270 fF behind a new buffer (6 drivers); 689 nets routed again.

============================ ==================== ==================== ====================
sign-off check               lane-routed-seventh  round one            round two
============================ ==================== ==================== ====================
setup, slow corner           -0.229 ns            +0.334 ns            +0.325 ns
hold, fast corner            +0.052 ns            +0.052 ns            -0.042 ns (9 ends)
antenna                      3 nets               passes               passes
clocks                       passes               passes               passes
routing                      passes               passes               passes
slew pins over, slow         0                    3 (up to 2.59 ns)    4, the upper macro's
                                                                       ``A_CLK`` among them
capacitance pins over, slow  3 (up to 372.2 fF)   1 (406.9 fF)         not counted
============================ ==================== ==================== ====================

Round one met setup and hold and cleared the antenna nets; what remains is
one net, a lane-side write-data register (``u_write.write_data[21]``) that
drives both its band repeater and the next flop of its scan chain, whose
scan data pin sees 2.59 ns of slew. Round two's new buffers brought hold
misses and a slow clock pin at the upper macro back, so it was dropped.

Not run here: DRC, LVS and the rest of sign-off; the lane of run
lane-routed-eighth is the clean build with round one in its finish stage.
