Top: ECO round with buffers at weak drivers and hold by cell swaps (trial)
==========================================================================

The finished top of run top-full-fourth, before its ECO round, taken
through that round at four threads in a build folder of its own, with two
steps added after the resizing and before legalization and the
incremental reroute (trial scripts, not in the flow):

- every signal driver whose net had more than 1.5 ns of slew at the slow
  corner on the extracted parasitics got a ``sg13g2_buf_8`` at its output,
  driving all its loads (``insert_buffer``; no repair, so no net needs an
  estimate);
- every endpoint missing hold at the fast corner by less than 20 ps of
  margin had a buffer or delay cell of its data path, with at least 1 ns of
  setup slack, swapped for the next longer delay cell
  (``sg13g2_dlygate4sd1_1`` to ``_sd3_1``), kept only where hold improved,
  setup stayed above 0.5 ns and the cell's output slew under 0.6 ns.

Why: the worst path of run top-full-fourth after routing ran through an
``sg13g2_o21ai_1``, of which the library has no larger size, driving
220 fF with 3.31 ns of slew (2.56 ns of delay), so its ECO round, which
only resizes, could not mend it; hold missed by 30 ps at the capture
macros' data pins.

=================================== ====================== ======================
figure (flow's extraction)          run top-full-fourth's  this trial
                                    own ECO round
=================================== ====================== ======================
cells resized                       191                    191
drivers buffered                    none                   128
cells swapped for delay cells       none                   3 (25 endpoints had no
                                                           candidate)
setup on the old parasitics, after  +0.058 ns              +0.104 ns
the round's own steps
router violations after the first   10,417 (11 rounds in   14,708 (17 rounds in
round                               all, with antennas)    all, with antennas)
antenna nets found, rounds          9, 0                   16, 1, 0
setup after the ECO, slow corner    -0.321 ns (TNS         -0.431 ns (TNS
                                    -1.47 ns)              -1.11 ns)
hold after the ECO, fast corner     -0.029 ns (TNS         -0.036 ns (TNS
                                    -0.13 ns)              -0.20 ns)
whole round                         36 minutes (eight      58 minutes (four
                                    threads)               threads)
=================================== ====================== ======================

The buffers took the ``sg13g2_o21ai_1`` path off the top of the list and
lowered the total negative slack, but the worst path moved to the register
read-back (``u_top_regs.part_select[0]`` to ``read_stage_word[3]``,
-0.43 ns), whose launch and capture registers sit on different branches
of a 4 ns tree, so the 5% OCV on each branch costs about 0.4 ns there. The
swaps found no candidate on most hold endpoints: their paths hold only
``sg13g2_dlygate4sd3_1`` cells already, or buffers driving long wires.

Decision: not taken into the flow. WNS and hold got worse, so neither step
earns its place as it stands; the buffers belong on the nets whose setup
slack they improve, with a check of their effect before the reroute.
