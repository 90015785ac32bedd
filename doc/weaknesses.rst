Known weaknesses
================

Release 1.0 signs off at both levels. The items below are what it leaves
thin: small margins, flow behaviour that we worked around without tracing its
cause, and checks that rest on figures measured on this design. Each gives
its cause and the run that shows it.

- The top routes clean in detail (no router violation after 9 rounds, run
  top-full-fourth), but its global routes still overflow (1,500 at the routing
  stage): the strip ends near 69% full on average and 75 to 90% in its middle
  rows (about 740,000 um2 of cells, repair, trees and hold buffers in about
  1,120,000 um2 of free area), and the register file's stage registers and the
  sequencer's mask reduction carry about half of the nets through the full
  gcells (run top-trial-floorplan). Each fresh global route of the whole top
  leaves a few nets with detours of several millimetres (1.37 and 1.54 pF on
  one ``sg13g2_buf_1`` and one ``sg13g2_buf_2``), which cost 7 to 10 ns of
  setup. A repair holds only where the detailed router then follows the route
  that the repair saw: the routing stage now repairs on its own global route,
  but the finish stage's and the ECO round's reroute of the touched nets still
  starts from a fresh global route of the whole top, which took the finish
  trial to -7.302 ns (run top-trial-route). With the routing stage's repair
  the routed top reads -1.916 ns, on an ordinary read-back path whose capture
  clock is 0.59 ns early, and the finish stage's repair on that top ends at
  -2.648 ns, since its reroute detoured a stage mask register's net to 1.45 pF
  (run top-trial-route-repair). With an incremental reroute that keeps every
  untouched net it ends at -4.781 ns, and at -9.317 ns with the small buffers
  forbidden (run top-trial-finish-incremental): on extracted parasitics the
  resizer has none for the nets it creates (EST-0027) and sizes their buffers
  for no wire, and reading placement estimates under the extracted ones stops
  it (EST-0104). The top's finish stage therefore does no repair, and runs the
  resizing ECO round instead, which adds no net (-1.916 to -0.740 ns on the
  trials' top, hold -0.037 to -0.066 ns at the capture macro's data pins,
  which the round does not repair; run top-trial-eco). With the routing
  stage's repair on estimates scaled by 1.40 and the ECO round, run
  top-full-fourth ends at -0.321 ns, on an ``sg13g2_o21ai_1`` that has no
  larger size; buffers at weak drivers and cell swaps for hold, tried in the
  ECO round on that top, lowered the total negative slack but not the worst
  (run top-trial-eco-buffers). The ECO round now adds buffers where the
  extraction's own report finds slew or capacitance over (not where the
  resizer's estimates do), keeps the two weakest buffers out of its design
  repair (one ``sg13g2_buf_1`` it had added drove 0.239 pF once routed, run
  top-trial-eco-clocks), and runs a second time on the first round's
  extraction: run top-full-fifth ends at -0.184 ns on one register read-back
  path. That path's stage word ends in a ``sg13g2_nand4_1`` that drove 66 fF
  of wire at 1.2 ns of slew, and the library has no larger ``nand4``,
  ``a22oi`` or ``a221oi``; the round now puts a ``sg13g2_buf_8`` beside such
  weak logic drivers on paths within 0.05 ns of setup, and with three rounds
  runs top-full-sixth and release-1.0 meet setup at sign-off (+0.049 and
  +0.053 ns). The margin is small: the read-back's capture and launch
  registers sit on the two ``clk_core`` trees that split at the port, so no
  clock path is common and on-chip variation takes about 0.4 ns of the cycle
  there. Release 1.2 will hang the register file's clock gates and its read
  stage from one trunk, so that launch and capture share it (release notes, section
  Release 1.2).

- The lane's resizing ECO round stopped on the routed top at the first move of
  its setup repair (signal 11 in OpenROAD's global-router callback
  ``GlobalRouter::addDirtyNet``; run top-trial-route): the callback met a
  global router that had never been set up on that database. Started in
  incremental mode before the round (``FINISH_REROUTE = incremental``), the
  router is set up and the round runs to its end on the top (run
  top-trial-finish-incremental), and on its own it gains 1.18 ns of setup
  there (run top-trial-eco).

- CUGR's guides leave some pins outside every guide of their net, a little
  above or to the right of a gcell's lower or left edge (by a pin-centre test,
  33,156 of the top's 40,679 nets). The detailed router copes, but the
  resizer's rebuffering on the global route stopped on such a net (RSZ-0074)
  in the clean build at 6a7bc6f; the top's routing stage now routes those nets
  again by the incremental router before its repair (run
  top-trial-route-cover). The tree_groute stage and the lane's routing stage
  repair on CUGR routes without that step and have not met the error; the
  offset itself was not traced in the router.

- The lane's finish stage repairs on extracted parasitics, but the resizer
  cannot estimate the nets it creates there (EST-0027) and buffers none of the
  capacitance misses it finds: in runs lane-trial-band, lane-routed-sixth and
  lane-routed-seventh that repair moved the worst setup path by up to 0.25 ns
  either way. A resizing ECO round that adds no net now follows it (run
  lane-trial-eco); it met setup with 0.334 ns to spare and cleared the antenna
  nets that the band repeaters' long input wires had broken. Both rounds
  legalize only the cells they change: legalizing the whole layout moved the
  clock tree's dummy loads, and the clock nets routed again left ``clk_lane``
  hold at -0.059 ns in one build (run lane-routed-ninth).

- Run lane-routed-eighth gave the wrong cause for its one open net (a band
  repeater at the far mouth): the net was a scan link that the reordering
  along the clock tree had led across the macro band, which the clock-tree
  stage now buffers (run lane-routed-ninth).

- The top's clock gates are delayed on placement estimates in the tree stage,
  and some branches overshoot once routed; the ECO round now takes them again
  on extracted parasitics (runs top-full-fifth and top-full-sixth: three delay
  buffers out, three in; skew across levels 0.869 to 0.649 and 0.642 ns). The
  stage masks' ``gen_mask[1]`` gates and the AUX decoder's gate have no delay
  buffer to give up, and their own subtrees spread their registers by up to
  0.45 ns, which sets the top's latest register (4.353 ns) and leaves 58 ps of
  the skew limit.

- OpenRCX takes each ``adjust_rc`` factor relative to the last one in the
  session. Up to run top-full-fifth the flow's typical-corner parasitics were
  therefore written at 1.00/1.12 of nominal, and the typical hand-off views
  (SPEF and Liberty) of both levels were about 11% light on wire capacitance;
  commit 13601cb puts the factor back to 1 after each corner's file, and run
  top-full-sixth's typical views are nominal (the lane's typical SPEF is 1.12
  times the old, net for net; slow and fast unchanged). Sign-off extracts for
  itself and was not touched.

- The ECO round's repair on the extraction's report judges capacitance against
  Liberty's limits. In a trial of the three rounds at four threads (run
  top-trial-eco-capacitance) one ``sg13g2_dlygate4sd3_1`` that hold repair had
  put in a repair buffer's place ended at 305.8 fF against its 300 fF; the
  round's sizing had flagged it at 0.29 pF but a delay cell has no larger
  size. Judging capacitance against 0.27 pF there (as slew is judged at 90% of
  its limit) mended it in a fourth round of that trial. It is not in the flow:
  the pinned eight-thread build of runs top-full-sixth and release-1.0 met
  capacitance without it (worst 295.2 and 288.8 fF), and it would change that
  build's first round.

- At the top alone ``clk_lane`` reaches no register, so sign-off counts the
  lane buses' input budgets from the clock port, while the source constraints
  evaluated flat count them from the partitions' registers, about 2.1 ns later
  at the slow corner. The top's hold repair therefore puts up to four delay
  cells on each lane input, which flat timing of the source constraints found
  too slow (-0.408 ns in run top-full-fifth). Flat timing now reads each
  level's hand-off constraints, whose budgets are the figures that sign-off
  used (+1.107 ns top to partition in run top-full-sixth); an integration that
  counts these budgets from the partitions' registers instead would see that
  miss again.

- Make gives a prerequisite the target-specific settings of the target that
  asks for it, so every setting that the top defines must be defined for the
  lane too: the top's ``ROUTE_CAP_SCALE`` reached the lane's routing-stage
  stamp through the top's own checks in run top-full-fourth (fixed in commit
  89bf710).

- Over lane 2 the top's grid has only stubs of its TopMetal1 straps, north and
  south of the partition, where the other three partitions are crossed by
  them, and the top's drop map shows lane 2 as its worst spot (0.759% in run
  top-full-second, 0.7266% in run top-full-sixth). The cause, found on run
  top-full-sixth's floorplan (run top-trial-strap-offset): pdngen drops,
  without a message, every top strap that comes within about 3.2 um of a
  partition's TopMetal1 pin (3.19 um dropped, 3.50 um kept, against the
  layer's 1.64 um spacing rule), and the partitions' 852 um pitch (45.08 strap
  spacings) and the mirroring of lanes 2 and 3 put lane 2's pins 2.00 um from
  the top's straps. No offset of the top's stripe alone clears all four
  partitions (at best 3.17 um); a partition pitch that is a multiple of
  18.9 um would. Release 1.0 keeps its pitch. Release 1.2 will place the
  partitions so that the top's straps cross all four (release notes, section
  Release 1.2).

- The hold-buffer count of the top's tree stage fell from about 1,200 to 500
  in one trial once the scan reordering estimated parasitics before removing
  its buffers; the cause has not been traced (run top-trial-tree-groute).

- The lane's result depends on the thread count; the Makefile pins eight
  threads. Trials of the top ran at four threads up to the tree_groute stage;
  the routing trials (runs top-trial-route and top-trial-route-repair) went on
  from there at eight, and the finish-stage trial at four.

- At a fixed thread count the top does not repeat exactly. Run release-1.0
  repeated run top-full-sixth's lane byte for byte and the top's netlist,
  floorplan, grid, placement and routing-stage databases, but in the first ECO
  round the detailed router's incremental reroute of the same 749 nets
  assigned 33,422 vertical and 34,097 horizontal wires to tracks where run
  top-full-sixth assigned 33,406 and 34,090, with every line of the log before
  it the same. The rounds then differed a little, and sign-off read +0.053 ns
  of setup against +0.049 ns, hold +0.036 against +0.034 ns and skew across
  levels 0.647 against 0.642 ns. The cause was the first round's ten macro and
  partition pin buffers, named in the order of the pin objects' memory
  addresses, which moves with the environment and the working folder's path.
  Commit d6d59bb names them in pin name order, and two builds of the finish
  and ECO stages from one routed database, from different folders and
  environments, gave a byte-identical database (run top-trial-eco-repeat,
  setup +0.060 ns by sign-off's timing group alone). That database is not
  release 1.0's, so a metal-only ECO on release 1.0 starts from the released
  database itself, which run release-1.0's build folder holds; it is not in
  the repository. The global-route and tree databases still differ by 16 to 24
  bytes between runs (not traced; the routing-stage database repeats), and one
  cell's mirroring at placement differed in a rebuild of release 1.0's top
  placement from another folder.

- In shift mode one input buffer (``input1819``, the ``sg13g2_buf_2`` that the
  ``scan_in[22]`` port on the west edge drives) carries its net across the die
  to lane 3's scan input, 599.2 fF against its 600 fF limit at the slow
  corner, in runs top-full-sixth and release-1.0 alike; it passes, with almost
  no margin.

- One mutant survivor has no test: the top's scan enable stuck at 0 in its
  clock gates' test enable (``scan_en | scan_mode`` in ``dptrg_top``). It
  differs from the design only while ``scan_en`` is 1 and ``scan_mode`` is 0,
  which is no mode of the block. The interface specification (section Scan)
  defines functional mode with both at 0 and shift with both at 1, and the
  design specification (section Scan and clock gating) adds the capture cycle
  with ``scan_en`` at 0 and ``scan_mode`` at 1. In all three ``scan_en |
  scan_mode`` equals ``scan_mode``. With ``scan_en`` at 1 every flop takes its
  scan input (integration notes, section Scan), so the block has no function
  there that a test could expect; the RTL held in that combination fails every
  run of the bench.

- The lane's other survivor, its deskew write enable without reset, is caught
  by the reset_lane run: the lanes are reset while a word with a disparity
  error is on its way to the macros and leave the reset in scan mode, so the
  core side reads address 0 back, and no disparity error may be delivered. The
  check places its error words by the lane pipeline's offset of eight
  ``clk_lane`` cycles from the port to the write registers, measured on this
  design. An RTL change that moves the offset more than three cycles later or
  two earlier takes the word on its way to the macros out of the error words,
  and the check no longer sees a write during reset.

- The four-record check of the capture run depends on pipeline offsets
  measured on this design, within four attempts; an RTL change that moves them
  further will fail it as "no attempt made four records in one cycle".

- The two single-port SRAM wrappers differ only in width but stay two files:
  one parameterized wrapper needs a generate block to choose the macro, and
  read_slang then adds that block's name to every macro's instance path
  (``u_capture.u_capture_lo.memory.u_macro``), which the floorplan's queries
  by master survive but the drop maps, the integration notes and every layout
  built so far do not. In that trial the mutant draw also moved, and the top's
  count fell to 26 of 30 on a new survivor in the lane's 8b/10b decoder.

- Each sequencer stage stores 128 ``STAGE_MASK`` select bits, but at
  ``COMPARATORS`` = 8 only 59 condition bits exist (0 to 31, 48 to 58 and 64
  to 79 in the interface specification, section Sequencer). The other 69 bits
  of each stage, 552 flops of the top's register file in all, feed only the
  host read-back, the sequencer's ``selected`` term and, in mode 1, a term
  that blocks the stage, because a selected bit that is always 0 fails every
  symbol time there. Removing them changes the register map, the top's scan
  chain count and its utilization in the fixed outline, so release 1.0 and
  release 1.2 keep them. They are left for an area release of their own. That
  release must keep the top's chain count, and so its scan ports, and the rule
  that a stage that selects nothing never matches, in either mode.

- Synthesis merges the four lane strobe registers into one flop that drives
  all four partitions and the merge's own in-flight count (run
  top-trial-tree).

- A dry run of the sign-off target (``make -n signoff``) runs its recipe,
  because the recipe calls make; it is not a safe way to preview a full pass.

Release 1.2's build (run release-1.2) adds these:

- ``clk_core`` skew across levels is 1.200 ns at the slow corner against
  0.7 ns. The top's own registers spread from 3.472 to 4.671 ns: the earliest
  are the register file's mask registers below the new trunk, the latest the
  AUX decoder's registers 800 um west of their gate, which take the clock
  through the whole gated tree and then a far-group and a near buffer. The
  tree stage already spreads them (3.430 to 4.434 ns on placement
  estimates), and the ECO round balances only the partitions' pins among
  themselves and the gates' mean arrivals, not the top's extremes. Feeding
  the late gated registers from their gate's output at the tree stage
  narrowed the estimate to 3.430 to 4.232 ns, but once routed the same
  top's registers spread over 1.16 ns again, and about 0.925 ns across
  levels remained after the ECO rounds (run top-trial-skew).
- The read-back's common-path credit is 0.139 ns, not the 0.4 ns of the
  plan: the tree builder split the register file's trunk at its output,
  with nine delay buffers on the register side below the split.
- Timing after the trees moves by several hundred picoseconds with small
  changes to the floorplan. The same flow on release 1.0's and release
  1.2's partition positions gave +0.069 and -0.480 ns after the trees' global
  route, and -0.884 to -1.833 ns in three trials with tree-stage changes (run
  top-trial-skew), each on a different handful of long read-back, merge or
  AUX paths. The routing stage and the ECO rounds recovered release 1.2's
  top to +0.035 ns.
- The AUX log's read registers behind a buffer on the macro output were not
  moved to the macro's pins (read_data[26] 1.06 mm away in release 1.2's
  build, -1.19 ns at the tree stage before repair); main removes such
  buffers before moving the registers since commit 24a11b4 (run
  top-trial-skew: +0.052 ns after the tree stage's repair).

The repaired RTL on main (faults D1 to D11 and E1 of the design review's list, each
with its bench test) adds these:

- The bench's reference model was not changed with the repairs. It still
  counts every BS towards the descrambler's 512, does not restart the code
  error run when the lock moves, and takes the lock by the 128-word window
  alone. Every run passes, because the new tests check these rules at the
  ports by their own expectations, but the model would mispredict enhanced
  framing past 256 lines or a lock on lines shorter than the window.
- A top BIST run holds the AUX decoder off, but a transaction whose preamble
  still runs when the BIST run ends can be decoded and logged (seen in a
  unit simulation of the AUX block outside the bench).
- The sequencer still computes the firing word's index for the capture,
  which no longer reads it since the capture decides its writes at the
  macro pins. Synthesis removes those 32 flops; the port and its wiring
  remain.
- Two mutants of the top's draw survive the bench (commit d825ee6): the
  AUX log read gate's test enable with ``scan_en`` stuck at 0, which
  changes that enable only while ``scan_en`` is 1 and ``scan_mode`` is 0,
  and the decoder's in-flight word count
  (``suppress``) held at 0 in lane 0. The lane's own draw catches all 30.

- The merge's closing-BS rule (design review, E1) reads the BS positions of
  a lane's latest delivered word, and it forgets them only when it sends
  the lane its hunt request again after a lane reset. A hunt request that
  the lane takes before that resend, such as a REALIGN, a hunt timeout or
  CONTROL bit 0 set in the first cycles after the release, leaves the
  positions of the last word from before the reset, so the lane's first
  hold can be taken for a closing BS and sent on. This case was not
  simulated.
- The closing-BS rule keeps no BS positions of a word delivered at
  ``rd_level`` 192 or more (design review, E2). That this leaves out every
  word that can precede a loss to a full buffer rests on the pointer
  synchronizers' lag, not on a simulation: the bench's lost-word rounds use
  standard framing, where the closing-BS rule does not act, and no bench
  trial has an enhanced-framing pair whose opening BS is the last word
  before a loss.

Run rtl-repairs-layout, the repaired RTL's layout, adds these:

- The ECO round's step for drivers over 270 fF (flow/eco.tcl) looks each
  instance up by the name that the timing report prints, where a bus index's
  brackets are not escaped, so it finds no register of a bus and sizes none.
  On the repaired lane it listed ``u_read.read_data[3]`` at 0.31 pF and left
  it, and sign-off found 309.7 fF against 300 fF. The lane's own step
  (flow/lane_eco.tcl) now splits such nets; the lookup itself is unchanged,
  since mending it changes every ECO round of both levels.
- CUGR leaves pins outside their nets' guides (28,141 nets after the first
  global route of the repaired top's tree stage), and when the resizer undoes
  a move it restores such a net without the pin (GRT-0304), so that a later
  repair stops with RSZ-0074. The top's tree and routing stages now route
  those nets again after every global route (flow/top_guides.tcl); about
  5,500 nets miss a pin again after each incremental route, and six restores
  on two nets still came back short without stopping the stage. The tree
  and routing stages therefore time nets on placement estimates inside the
  router's incremental mode, without buffer removal or buffering
  (flow/top_repair.tcl), and that repair sees none of the global route's
  detours. The pre-tree stage repairs on the global route and has not met
  RSZ-0074 with the settings of the flow. Why CUGR's guides miss pins was
  not traced.

Run rtl-eco-layout adds these:

- The top's first ECO round builds the timing graph again after its
  repair_design and reads the round's SPEF back (flow/top_eco.tcl), because
  the first search after that repair stopped twice with signal 11 on a pin
  that the graph still held, while four trial sessions on the same database
  did not stop. Which edit leaves the stale pin was not traced. The rebuild
  hides the fault rather than mending it, and the round's later steps and
  rounds, which edit the netlist too, have no such rebuild.
- After the first ECO round the worst setup paths run from the host's
  ``request_address[6]`` into the stage clock gates' enables, across the
  strip through a sg13g2_buf_16 that drives 0.63 pF at 1.47 ns of slew at
  the gate (-0.504 ns). The same net family set the routed top's second
  worst endpoint (-0.75 ns). Why placement leaves that decode so far from
  the gates was not traced.
