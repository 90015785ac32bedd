Design review
=============

Before any design work, the plan was reviewed by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults that
they could show with a failing case. The plan was then fixed. R1 to R11 come
from that review. S1 to S5 are cases found by a second review of the fixed
plan, and they were fixed in the same way. F4 and F5 are findings of a review
of the design specification against the design as built. T1 to T5 are faults
found in a review of the floorplan planned for release 1.1 (the partition at
about 1:1.4 inside the top's unchanged outline), G1 to G5 are findings
from reading release 1.0, H1 to H5 are findings from reading release 1.0
and the release 1.1 trials for release 1.2, and V1 to V4 are faults found in
a review of the plan for release 1.2. D1 to D11, E1 and E2 are faults found by
simulation at the ports of both levels after release 1.2. The design
specification and the interface specification describe the design with all
fixes in.

The recomputed budgets that held were the partition's utilization of 51.9% on
the planned outline of 840 x 1,176 um (since replaced by the as-built outline,
F5), the SRAM read path of 5.33 ns x 1.05 = 5.60 ns against
6.93 ns, about 190 signals crossing the partition's side channel against about
400 tracks, and the IR split of 0.96% + 0.64% = 2% / 1.25.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 25 22 6

   * - case
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - Lane 3 lags the others by 8 symbols, and a hunt starts between their
       blanking starts. Lane 3 holds at one BS while lanes 0 to 2 hold at the
       next one, a line later, so lane 3 overflows and the merge locks one
       line off, again on every line. A one-symbol slip does the same, and
       skew up to the buffer depth overflows at about 242 words.
     - high
     - The lock is taken only when the four held timestamps lie within 128
       words of the newest, and older lanes hunt on. A holding lane whose
       level reaches 192 hunts on instead of dropping words.
     - Bench: one lane slipped by one symbol in mid-traffic, an 8-symbol skew
       with the hunt between blanking starts, skew of 0, 64 and 128 words,
       and one lane 50 words late in mid-traffic. Each locks within two
       lines with no dropped marker, checked against the reference model.
     - passes for skew of 0, 64 and 128 words and the 8-symbol hunt (skew
       run) and the slip (lanes run); a lane with 50 extra words locks again
       one line after the slot mismatch, since a lane that has not passed the
       mismatched blanking start skips its own copy of it (interface
       specification, section Merge and lock); the skew run still allows 40
       lines for this case, so its check is not yet held to two
   * - R2
     - With ``trig_ready`` held at 1 through an input register, the output
       register still offers record R1 after the edge that took it, so R1 is
       delivered twice. Advancing without looking at ready loses a record
       whenever ready was 0. ``host_out_ready`` has the same fault.
     - high
     - ``trig_ready`` and ``host_out_ready`` drive the load enable of their
       output stage directly, with 3.3 ns and 4.0 ns for that path.
     - Bench: random and alternating ready on both output streams with
       back-to-back triggers, and a scoreboard that sees each item once and
       in order. Sign-off timing of the two ready paths.
     - passes (capture run)
   * - R3
     - The two-port macro allows no access in the cycle before and after a
       change of ``A_BIST_EN``, but the lane side writes every 7.4 ns and
       cannot be stopped. Writes during BIST are ignored while the write
       pointer advances, so test patterns reach the merge afterwards. No
       timing arc flags it.
     - high
     - Deskew BIST runs only while ``rst_lane_n`` is asserted, as seen
       through the core side's synchronizer. Other requests are refused, and
       the release of the lane reset clears the FIFO.
     - Bench: BIST with the lanes in reset passes, and a request during
       traffic is refused with traffic unharmed. A testbench check on each
       macro wrapper that the memory enables are low in the cycle before and
       after each change of a BIST enable.
     - passes (bist run)
   * - R4
     - Lane 3 never sends a BS. The merge waits for four ready lanes, lanes 0
       to 2 overflow within 1.9 us, and a stage armed on a code error on any
       lane never fires although lane 3 flags every symbol.
     - high
     - Lane events reach the sequencer from each word read, discarded ones
       included, locked or not. A hunt timeout raises an event and restarts
       the hunt. Holding lanes re-hunt at the high-water mark (R1).
     - Bench: lane 3 sends data without commas. A code-error trigger fires
       within the hunt timeout, and lanes 0 to 2 drop no word.
     - passes (lanes run, dead-lane part)
   * - R5
     - The sequencer stepped once per word, but a word holds four symbol
       times. With BS at symbol time 0 and VB-ID at symbol time 1, the second
       stage starts a word late and misses VB-ID, so the trigger fires a line
       late. A count of 1,000 hits of 00h on black video is reached after
       4,000 symbols, 3,000 late.
     - medium
     - Stages are judged per symbol time in order, several stages can be met
       in one word, and counts add the matching symbol times.
     - Bench and reference model: two conditions in one word at every pair of
       symbol times, and counts with 1 to 4 matches per word.
     - passes (parser run)
   * - R6
     - A hunt reads ahead by two words and rewinds, so the comparator history
       still holds a word that was never delivered, and a pattern of three
       bytes followed by BS hits or misses on the wrong data. History without
       a reset puts unknown values on ``rd_hits`` after reset.
     - medium
     - The history is loaded from committed words only and has a reset. Its
       valid bit, cleared by either reset and by the dropped marker, blocks
       the positions that reach into the previous word. A hunt does not clear
       it (S5).
     - Bench: patterns across the word boundary on the first word after a
       hunt, after a drop and after each reset. Four-state simulation:
       ``rd_hits`` and ``trig_valid`` never unknown after reset.
     - passes (compare run, four-state check)
   * - R7
     - With BS at position 2 of lane 0's word k, the merged word needs word
       k+1, which is strobed one edge later. With the comparators in a stage
       of their own, the rotated word is registered at edge 8, and any added
       stage breaks the limit of 8.
     - medium
     - Latency is counted from the strobe of the earlier word, and the
       comparators share the cycle of the partition's output register, which
       gives 7 edges.
     - The project's latency check on every lane at rotations 0 to 3, which
       fails above 8.
     - passes, 7 cycles (make check-latency)
   * - R8
     - With both capture macros side by side at the centre, the band under
       them is 119 x 1,569 um. The merge and parser need 110,000 um2, which
       is 59% of it before halos and 89% with a 40 um halo, next to 692
       macro pins and two lane buses of 885 um.
     - medium
     - The capture macros sit on either side of a full-height centre region
       that holds the clock root, merge and parser. Density is judged per
       region.
     - Top floorplan and global placement on the first netlist, with the
       cell density of the centre region and the global-route overflow.
     - centre region 49.3% dense, global route 4,554 overflow, most of it in
       the gcells at the north macros' pin edge (run top-routed-first);
       overflow open
   * - R9
     - Lanes write at 135 MHz and the merge reads at 140 MHz, so at most 964
       merged words arrive in 1,000 core cycles, and a figure that counts
       only cycles with data is 1,000 by construction.
     - medium
     - The figure is merged words per 1,000 words sent on each lane in a
       fixed window, from the design's MERGED_WORDS counter read over the
       host stream, with no word dropped.
     - Workload run, checked against the reference model's count. Goal
       ``bench_throughput_permille`` of at least 1,000.
     - passes, 1,000 (workload run)
   * - R10
     - The deskew macros draw about 8 mW each, 64 mW of about 210 mW. With
       the default straps the west end of lane 0 shows 2.9% against the
       top's 0.96%, and dense straps only at the centre still leave 2.2%
       there. Straps four times as dense everywhere give 0.71%.
     - medium
     - Macros on each partition's side facing the centre. TopMetal2 and
       TopMetal1 straps sized over the whole die. Drop judged at the outer
       macros and at the merge.
     - First drop map at both levels with the workload's activity, with
       figures at the macros of lanes 0 and 3 and at the merge, before and
       after each grid change. Sign-off IR check at both levels.
     - first maps (make ir-maps-top and ir-maps-lane): the top fed only
       at its ten TopMetal2 taps drops 0.763% at worst (lane 2); with the
       partition's own drop, lane 0's macros 0.731%, lane 3's 0.753%, the
       merge 0.727%, within the top's 0.96%; the lane alone 0.146% (runs
       top-routed-first, lane-routed-second); passes
   * - R11
     - After ``rst_lane_n`` in mid-traffic the descrambler is right again only
       at the next SR, up to 512 blanking starts later (3.8 ms at 4K60). The
       words carry good K symbols and wrong data, so comparators and the
       parser fire at random.
     - medium
     - The aligned marker also needs a seeded descrambler (cleared by reset,
       set by SR, cleared after 512 BS without SR). The top ignores hits and
       data-derived events of a lane that is not aligned.
     - Bench: lane reset during the workload with the next SR 511 blanking
       starts away. No hit and no packet event before it.
     - passes (reset_lane run)
   * - S1
     - One lane stops while the merge is locked. The merge waits for its
       word, so the other three lanes fill and drop words while the lock
       stays. The high-water re-hunt of R1 only acts on a holding lane, not
       on a streaming one.
     - high
     - While locked, a lane whose level reaches 192 ends the lock (event 3,
       REALIGNS counted, link record), and the merge hunts on all four
       lanes. A strobed word that does not arrive on all four lanes in the
       same cycle also ends the lock.
     - Bench: one lane's valid held low for 300 words while locked. The lock
       ends with event 3 before any lane drops a word, and the lanes lock
       again within two lines after the lane resumes.
     - passes (lanes run)
   * - S2
     - One lane slips one symbol. Its comma lock and aligned marker stay set,
       but its descrambler is a symbol out of step until the next SR. The
       merge realigns on the slot mismatch and then passes wrong data from
       that lane to the comparators and parser.
     - medium
     - After a slot mismatch the top treats all four lanes as not aligned
       until each delivers a word with the SR marker. Hits and data-derived
       parser events of blocked lanes are ignored.
     - Bench: one lane slips one symbol with its next SR 100 blanking starts
       away. The lock is taken again within two lines, and no hit or
       data-derived event of a blocked lane is reported before its SR.
     - passes (lanes run, one-symbol slip)
   * - S3
     - ``rst_lane_n`` alone clears the write pointer at once. If the core side
       sees the zero pointer before it clears its own read state, it reads a
       false level and delivers stale words, and a core side cleared
       asynchronously changes ``rd_*`` between ``clk_core`` edges.
     - high
     - The core side takes ``rst_lane_n`` through two flops as a synchronous
       clear of its pointers, read pipeline, hunt state, ``rd_*`` outputs and
       history-valid bit. The write pointer crosses through three flops, so
       the clear acts first.
     - Bench: lane reset alone for 100 ns in mid-traffic, started in each
       cycle of a pointer transfer, with a strobe and a register access in
       the first cycle after it ends. No stale word is delivered and
       registers and counters keep their values. Sign-off crossing check.
     - bench part passes (reset_lane and reset_both runs); sign-off's crossing
       check passes on the routed lane (structure only)
   * - S4
     - The lane reset is released while deskew BIST runs. The lane side
       starts writing while ``A_BIST_EN`` is high or in the cycle around its
       fall, which the macro forbids, and test patterns can reach the merge.
     - high
     - The lane write side is held in reset while BIST is busy and released
       through its ``clk_lane`` synchronizer only after ``A_BIST_EN`` has
       been low for a whole ``clk_core`` cycle.
     - Bench: lane reset released at the start, in the middle and in the
       last cycle of a BIST run. BIST passes, nothing is written before it
       ends, and the first delivered words are the lane's data. The
       testbench check of R3 holds.
     - passes for a release in mid-run (bist run); releases at the start and in
       the last cycle are not tested yet
   * - S5
     - The history-valid bit was cleared by a hunt. The words a hunt discards
       are consecutive, so the held BS word directly follows the last
       discarded one, and a pattern ending at position 0 to 2 of that word is
       missed.
     - medium
     - A hunt does not clear the history-valid bit. Only either reset and the
       dropped marker clear it, and the previous word is loaded from every
       committed word, discarded ones included.
     - Bench: a pattern that starts in the last discarded word and ends at
       position 0, 1 or 2 of the first word after a hunt hits. After a drop
       and after each reset it does not hit there.
     - passes (compare run, first word after a hunt)
   * - F1
     - Nearly every top miss follows from routing congestion. Before the
       clock trees the global route overflowed 1,732 times and after them
       3,998 (6,088 on the lane-routed-fifth views), hottest at the high
       capture macro's pin edge and in the centre-east of the strip, where
       the horizontal layers carried the load.
     - high
     - The nets through the full gcells were traced to their units: the
       register file's stage registers and the sequencer's mask reduction
       (about half), the merge (a quarter) and the capture. Both capture
       halves now stand at the north-west corner and the AUX log at the
       north-east, so the centre region where that logic gathers keeps the
       full strip height and every layer. Global placement's own density
       target, which its timing-driven mode raised from 0.62 to 0.714, is
       capped at 0.66. Registers that a macro's read data feeds move to
       the macro's pins.
     - Runs top-trial-floorplan and top-trial-tree-groute: overflow before
       the trees 2,407 to 655, after them 6,088 to 2,090 (2,708 with the
       registers moved), at four threads against eight. Pictures of the
       cells by unit and of the congestion after the trees are in runs/.
       Run top-trial-route: on this floorplan the top routes in detail to
       no violation in 22 rounds (the old limit of four rounds had left
       1,086), from 2,352 overflows at the routing stage's global route.
       Run top-full-third, a clean build at eight threads: 1,977
       overflows after the trees and 2,049 at the routing stage, no router
       violation after 8 rounds, and sign-off's routing, antenna, DRC and
       LVS checks pass.
     - partly done: the top routes clean, but its global routes still
       overflow and detour single nets by several millimetres; the strip is
       about 69% full on average and 75 to 90% in its middle rows (1,500
       overflows at the routing stage in runs top-full-fourth to
       top-full-sixth, each routed to no violation and signed off)
   * - F2
     - The top carried 2,782 hold buffers in its most congested strip,
       caused by its tree's spread between gated and free branches and by
       scan chains stitched without regard to clock branches.
     - high
     - Scan chains are reordered along the built tree's leaf nets before
       any hold buffer is added (links between leaf nets 4,369 to 1,466 on
       the top, 1,074 to 385 on the lane). The top's tree takes
       sg13g2_buf_8 branches and sg13g2_buf_4 leaves instead of
       sg13g2_buf_16 everywhere. No lockup latch was added: the links that
       still cross leaf nets get hold buffers as before. A balancing of early leaves narrowed the leaves'
       arrivals from 0.88 to 0.62 ns with 947 buffers, but the stage then
       crashed in the electrical repair, so it is not in the flow.
     - Run top-trial-tree-order: hold buffers 1,445 and 1,386 to 1,200 and
       968 on one placement, clock cells 87,362 to 56,246 um2. Run
       lane-routed-sixth for the lane. Since then each clock gate whose
       registers arrive early is delayed to the free registers' median on
       placement estimates (45 of 100 gates, 56 buffers), far-register
       groups are split by neighbourhood, and the ECO round balances the
       partitions' clock pins on extracted parasitics (run
       top-full-fourth): setup after the tree stage's repair went from
       -1.805 to +0.036 ns, clock-pin slew is met, and the partitions'
       first registers lie within 63 ps of one another (157 ps before).
       The ECO round now balances both on extracted parasitics (run
       top-full-fifth): each partition pin is brought within 4 ps of the
       latest pin plus 40 ps by buffer and delay-cell swaps that keep the
       pin's driver, and each gate whose registers end after the latest
       free register gives up delay buffers (two at the merge's
       previous-symbol gate, latest 4.725 to 4.430 ns by late arrival),
       while gates 80 ps early get one. Skew across levels 0.869 to
       0.649 ns at the slow corner (top 3.701 to 4.350 ns, partitions 3.715
       to 4.340 ns), hold met at every corner at sign-off. Run
       top-full-sixth, a clean build by ``make signoff``: skew across
       levels 0.642 ns at the slow corner and 0.361 ns at the fast one, hold
       met at sign-off (+0.034 ns) and flat (+0.028 ns from partition to top,
       where the ECO round now repairs the partition-fed registers with
       0.10 ns of hold uncertainty).
     - done for the skew and hold (runs top-full-fifth and top-full-sixth,
       ``make check-clock-skew`` passes at both corners); no lockup latch,
       and the tree's late-side limit is applied in the ECO round, not in the
       tree stage
   * - F3
     - The top had no repair between its routing stage's global route and
       sign-off, so detoured nets reached sign-off as they were.
     - high
     - A stage after the shift-mode hold repair routes the top globally
       again on its built trees and repairs slew, capacitance, setup and
       hold on those parasitics, with legalization and incremental routes
       (``tree_groute``). The finish stage's repair on extracted parasitics
       now runs with 20% slew and capacitance margins and 0.25 ns of setup
       margin. On the top neither it nor the lane's resizing ECO round
       runs: the finish repair's fresh global reroute undid it
       (-1.916 to -2.648 ns, run top-trial-route-repair), and the ECO
       round's session crashed at its first move. The routing stage repairs on its own global route
       before detailed routing (commit 2ae26e9), since that route detoured
       again nets that the tree_groute stage had repaired; before that repair
       it routes again, by the incremental router, the nets whose CUGR guides
       miss a pin, on which the repair had stopped (commits 96e4730 and
       c92b71f). The finish stage and the ECO round can route the touched
       nets incrementally, every other net keeping its route
       (``FINISH_REROUTE``, commit 6a7bc6f); with that, the ECO round no
       longer stops on the top.
     - Run top-trial-tree-groute: setup at the global route after the
       trees -8.378 to -0.046 ns. Run lane-trial-band for the finish
       stage's margins. Run top-trial-route: routed and extracted -9.729
       ns without the routing stage's repair; its finish stage's repair
       reached -7.302 ns, because the stage's fresh global reroute of the
       touched nets detoured others. Run top-trial-route-repair: with the
       routing stage's repair, -1.916 ns routed and extracted, and no
       detoured net on the worst paths. Run top-trial-signoff: that top
       signed off passes routing, DRC and its own LVS, with setup -1.916 ns,
       slew on 116 pins and capacitance on 41. Run
       top-trial-finish-incremental: the finish repair with an incremental
       reroute reached -4.781 ns, and -9.317 ns without small buffers,
       because the buffers it adds for nets it cannot estimate are sized for
       no wire. Run top-trial-route-cover for the routing stage's fix.
       Run top-trial-eco: the resizing ECO round alone, with the
       incremental reroute, took that top from -1.916 to -0.740 ns (hold
       -0.037 to -0.066 ns), so the top's finish stage runs it.
       Run top-full-fourth: the routing stage's repair on estimates scaled
       by 1.40, and the ECO round in a full pass: -1.476 ns extracted after
       routing, -0.321 ns at sign-off after the ECO round (6 endpoints,
       against -1.606 ns on 306 in run top-full-third). Run
       top-trial-eco-buffers: buffers at weak drivers in the ECO round
       lowered the total negative slack but not the worst.
       Run top-full-fifth: the ECO round adds the resizer's design repair
       (without its two weakest buffers, scan inputs' case analysis lifted),
       a repair driven by the extraction's own slew and capacitance report
       (buffers beside macro pins and weak drivers, 8x sizes for buffer
       drivers), hold repair, and a second round that repairs and resizes on
       the first round's extraction (``ECO_ROUNDS``). Sign-off: setup -0.321
       to -0.184 ns (6 endpoints to 1), hold -0.029 ns to met, capacitance
       met, slew on 33 pins to 11, all on the ``scan_mode`` input port's own
       net, which the extracted repair leaves since it skips port nets.
       Run top-full-sixth: the extracted repair buffers input ports' nets,
       each round buffers the weak logic drivers (over 0.9 ns of extracted
       slew) of paths within 0.05 ns of setup (the read-back's last
       ``sg13g2_nand4_1`` drove 66 fF at 1.2 ns), and the top runs three
       rounds: setup +0.049 ns and hold +0.034 ns at sign-off, slew and
       capacitance met, both levels SIGNOFF PASS.
     - done (run top-full-sixth); the finish stage's repair stays off on the
       top, since its new nets have no parasitics, and the ECO rounds do the
       repair after routing
   * - F6
     - The deskew macros' address and BIST address pins exceeded the macro's
       own 0.595 ns transition limit (1.097 ns), and the nets across the
       macro band exceeded 300 fF (run lane-routed-fifth).
     - medium
     - Every macro input whose driver is more than 40 um away gets a buffer
       at the macro's pin edge, every net across the band a repeater at the
       west channel's far mouth, and registers that a macro's read data
       feeds move to its pins. The finish stage ends with an ECO round that
       resizes those buffers and repairs setup by sizing alone. The scan
       links that the reordering along the clock tree leads across the
       band get the same repeaters, and the repairs after routing legalize
       only the cells that they change.
     - Runs lane-trial-band, lane-routed-sixth, lane-routed-seventh,
       lane-trial-eco and lane-routed-eighth: slew pins 21 to 3 and
       capacitance pins 10 to 1, all on one write-data net, which was a
       scan link across the band. Run lane-routed-ninth: no slew or
       capacitance pin over, setup +0.356 ns, hold +0.026 ns; SIGNOFF PASS
       with all 30 checks once the two stale pending rows went.
     - done
   * - F7
     - The routed top in the README was a uniform wash of one colour.
     - low
     - The flow draws its own pictures from the database: at placement the
       cells coloured by unit with a legend and the partitions, macros and
       keep-out marked; at global route the router's congestion per gcell
       with the macros and partitions outlined; once routed the signal
       wires layer by layer and the supply straps.
     - Pictures of runs top-full-second and lane-routed-fifth (cells by unit,
       routed top by layer) and of run top-trial-floorplan (cells by unit,
       congestion after the trees) in runs/.
     - done
   * - F4
     - The specification and the pending list kept the partition's aspect
       (1:1.12 against about 1:1.4) open because the macros' 703 um width
       sets the partition's width. Turned by 90 degrees, the two macros fit
       a 1:1.4 core of 716 x 1,002 um, so that reason does not hold, and the
       conflict that does hold was not shown.
     - low
     - The specification (section Floorplans, Partition outline and aspect)
       derives the conflict with the top from the measured areas. A 1:1.4
       partition at 52% is 735 x 1,017 um, the row of four is 3,069 um wide,
       and the top at 54% then comes to 2.0:1 against 2.4:1. The top keeps
       its 2.4:1 outline, which chip integration sees, and the partition
       stays at 1:1.12.
     - Cell and macro areas of the floorplans of runs lane-routed-fifth and
       top-full-second, and the sizing in the two floorplan scripts.
     - derivation written, then corrected (T1 to T5 below): the top's
       outline does not force 2.0:1, and the limit is the top's routing; the
       aspect stays an open item
   * - F5
     - The specification still planned 16,000 cells a partition, 14,000 at
       the top and an 840 x 1,176 um partition. The frozen RTL synthesizes to
       9,608 and 27,804 cells without synthesis buffers and the partition is
       822 x 911 um, so area and utilization could not be checked against it.
     - low
     - The specification gives the as-built sizes and, per unit, the planned
       against the synthesized cells with the reason for each large
       difference (the register file with its 1,352 stage configuration
       flops, the sequencer, the record FIFO, the merge). It states that the
       plan was corrected from the first synthesis, with nothing padded and
       no function cut.
     - Synthesis and floorplan of runs lane-routed-fifth and top-full-second.
       Per-unit counts from a synthesis of RTL 66e64d5 that keeps the
       hierarchy (the flow's synthesis script with ``read_slang
       --keep-hierarchy`` and no ``-flatten``).
     - done
   * - T1
     - The column's capture macro clock pins and registers lie up to about
       2.4 mm of wire from the clock root at the north edge centre, against
       2.1 mm for release 1.0's farthest sinks, whose 4.355 ns leave 0.745 ns
       against 5.1 ns.
     - high
     - Root at the north edge centre, the column's registers in its upper
       part, a trunk of its own for the capture macros' clock pins.
     - Not measured: no trial of release 1.1's top reached the clock trees
       (run top-trial-column), since none passed T4 first.
     - open; the floorplan was not adopted
   * - T2
     - Turned by 90 degrees, the SRAMs' Metal4 supply pins run east to west,
       parallel to the Metal5 straps that crossed them in release 1.0, so
       most would connect nowhere.
     - high
     - In the partition the core grid's TopMetal1 straps cross the turned
       deskew macros and join their pins by via stacks, and the floorplan
       places the macros so that two straps cross every pin. The turned
       capture macros get TopMetal1 straps of their own a quarter pitch from
       the top's, joined to their pins and to the TopMetal2 straps. The
       floorplan check counts the straps with via stacks on every supply pin
       shape, and fails on a macro moved by 8 um (32 pins with one strap).
     - Runs lane-trial-turned (224 pin shapes, two or more straps each, the
       power check connected) and top-trial-column (400 pin shapes); LVS
       and a drop map were not run, since neither level was signed off on
       this floorplan.
     - fix built and checked at the floorplan; not signed off
   * - T3
     - The column less the two turned capture macros leaves about
       154,000 um2, too little for the capture logic, the configuration
       decoder and the record FIFO.
     - medium
     - The column takes the capture macros, the capture logic and the
       configuration decoder; the record FIFO stays above the row.
     - Run top-trial-column: global placement put the record FIFO between the
       capture macros and left most of the capture logic and the host
       configuration above the row (column 25.9% dense). The floorplan check
       reports the density of the column and of the three thirds of the
       region above the row.
     - not met; the floorplan was not adopted
   * - T4
     - The region above the row drops from 446 to about 340 um, where release
       1.0's overflow already is.
     - medium
     - Adopt release 1.1's floorplan only if the global route after the
       trees has at most 1,904 overflows with the middle rows no fuller and
       timing no worse, else try the capture macros on the north edge.
     - Run top-trial-column: 15,826 overflows before the trees with the
       capture macros in the column, 35,259 with them on the north edge,
       32,791 at a lower density, 11,495 with one in each place, against
       557 for release 1.0; the middle third of the region 70 to 76% full
       on average against 47%.
     - failed; release 1.0's floorplan stays
   * - T5
     - With mirrored partitions the pitch that keeps the top's straps in
       the same place over each partition is a multiple of 18.9 um, 756 um
       with channels of about 21 um.
     - low
     - The partition's straps are symmetric about its centre line and the
       partitions stand 756 um apart, from a start that puts the top's
       straps midway between the partition's.
     - Run top-trial-column: 38 full straps over each of the four
       partitions at the same offsets, where release 1.0 has 2 and 42 stubs
       over lane 2; the floorplan check checks the pitch.
     - done in release 1.1's floorplan, which was not adopted
   * - G1
     - The top's worst setup path (``u_top_regs.part_select[2]`` to
       ``u_top_regs.read_stage_word[31]``, +0.053 ns) launches and captures
       on two ``clk_core`` trees that split at the port, so OCV takes about
       0.4 ns of it.
     - medium
     - Build the tree so that the read-back shares a trunk, on the new
       floorplan.
     - Not done: release 1.1's floorplan did not reach the clock trees
       (run top-trial-column), and release 1.0's build was not changed.
     - open
   * - G2
     - Runs top-full-sixth and release-1.0 built the same inputs at eight
       threads and parted in the ECO stage's first incremental detailed
       route (+0.049 against +0.053 ns at sign-off), so a metal-only ECO
       could not start from a rebuild of the release.
     - medium
     - The first ECO round named its ten macro and partition pin buffers in
       the order of the pin objects' memory addresses, which moves with the
       session's environment and working folder; it now takes the pins in
       name order (commit d6d59bb).
     - Run top-trial-eco-repeat: two builds of the finish and ECO stages
       from run release-1.0's routed database, from different folders and
       environments, gave a byte-identical final database (setup +0.060 ns,
       hold +0.035 ns by sign-off's timing group; release-1.0 +0.053 and
       +0.036 ns). Full sign-off of that database was not run.
     - done; release 1.0 itself is rebuilt from its commit, and a
       metal-only ECO on it starts from its own database
   * - G3
     - The report excerpts in runs/ were those of run top-full-second, and
       some pictures named no run.
     - low
     - ``flow/excerpt.sh`` cuts a run's excerpts from its build (sign-off's
       worst path of each mode and corner at both levels, the congestion
       after the trees, the drop at the named spots); ``make records
       RUN=NAME`` names every picture after its run.
     - Run release-1.0's excerpts in runs/excerpts/release-1.0/; eleven
       pictures renamed after their runs.
     - done
   * - G4
     - Two mutant survivors were said to be invisible at the ports: the
       lane's deskew write enable without reset and the top's ``scan_en``
       stuck at 0 in ``scan_en | scan_mode``.
     - low
     - The lane's is caught: the reset_lane run resets the lanes while a
       word with a disparity error is on its way to the macros and leaves
       the reset in scan mode, so the core side reads address 0 back; no
       error may be delivered. The top's differs from the design only with
       ``scan_en`` at 1 and ``scan_mode`` at 0, which is no mode of the
       block (interface specification, section Scan; design specification,
       section Scan and clock gating), so it has no test.
     - Bench reset_lane; the lane's mutant check on commit d078f82
       catches it (30 of 30, control logic 20 of 20).
     - done
   * - G5
     - Release 1.0 was not signed off with the release bar.
     - low
     - ``signoff run ... --release`` on each level of the release build.
     - Run release-1.0's build: SIGNOFF PASS with ``--release`` on the
       lane (30 checks; lock, frozen, rebuilt and levels not applicable)
       and on the top (31 checks; lock, frozen and rebuilt not applicable).
     - done
   * - H1
     - The read-back's worst setup path (``u_top_regs.part_select[2]`` to
       ``read_stage_word[31]``, +0.053 ns in run release-1.0) launches and
       captures on two ``clk_core`` subtrees that part at the port: no
       common path, so on-chip variation takes about 0.4 ns of it (G1).
     - medium
     - One ``sg13g2_buf_16`` at the centre of the register file's clock
       pins drives its 63 clock gates and 126 free registers; the tree
       builder builds their trees below it (commit 8e3caf7).
     - Run release-1.2, on the routed top with the flow's extraction at
       the slow corner: that path +0.655 ns with 0.139 ns of common-path
       credit (release-1.0: +0.053 ns, 0.000 ns); the read-back's worst
       endpoint ``read_stage_word[0]`` +0.105 ns. Insertion 4.671 ns
       (limit 5.1 ns), skew across levels 1.200 ns (limit 0.7 ns, failed;
       run record).
     - done; skew open
   * - H2
     - At a pitch of 852.00 um the partitions' TopMetal1 pins fall at four
       phases, and the grid generator drops the top's straps over lane 2,
       the worst drop spot.
     - medium
     - Partitions 850.56 um apart within each pair and a 19.20 um centre
       channel on the site grid, the top's straps midway between the pins
       (commit 1b045be); the floorplan check fails a partition off the
       grid, a channel over 30 um, a partition under fewer straps than its
       pins less one, or a strap within 3.5 um of a pin.
     - Run release-1.2: 43 full straps over each partition, every strap at
       least 7.10 um from every pin, the routed picture's supply panel
       shows them over all four. The check failed on release 1.0's placed
       top (lane 2 under 2 straps) and on a row moved off the grid.
       Drops in the run record.
     - done
   * - H3
     - The README held 36,000 characters of history, trials and
       weaknesses.
     - low
     - README of about two pages; release notes and known weaknesses as
       documents of their own.
     - This change (README 8,544 characters when shortened).
     - done
   * - H4
     - ``FLOORPLAN=1.1`` branched through the flow for a floorplan that was
       not adopted.
     - low
     - Removed (commit c7a274c); commit 3436bba holds it, and the trial
       records cite it.
     - The flow's diff against 3caa993 before release 1.2's changes
       touched only the ECO pin-buffer order and the run records.
     - done
   * - H5
     - 552 ``STAGE_MASK`` flops hold select bits of condition bits that do
       not exist at ``COMPARATORS`` = 8.
     - low
     - Listed in the known weaknesses with its figures; not changed in
       this release.
     - None (register file unchanged).
     - listed
   * - V1
     - A stage whose mask selects only missing conditions must still never
       match once those bits are cut.
     - medium
     - Deferred with the register file change, which keeps the rule and
       adds bench cases in mode 1.
     - None in release 1.2 (register file unchanged).
     - deferred
   * - V2
     - Cutting 552 flops would take the top from 10 chains to 9.
     - medium
     - The later register file release keeps the chain count.
     - None in release 1.2 (register file unchanged).
     - deferred
   * - V3
     - A 1:1.4 partition of release 1.0's area leaves a region about
       340 um high above the row.
     - medium
     - ``lane_aspect`` stays pending with its figure and cause; the release
       1.1 floorplan left the flow and its records cite commit 3436bba.
     - Pending row and README.
     - done
   * - V4
     - A pitch of 850.50 um is off the 0.48 um site grid.
     - low
     - Pitch 850.56 um (1,772 sites) and a centre channel of 19.20 um.
     - Floorplan check of run release-1.2: every partition on the site
       grid, channels 28.32, 19.20 and 28.32 um, straps 7.10 um or more
       from every pin.
     - done
   * - D3
     - ``rst_lane_n`` alone for 100 ns while locked: the lock ends at the
       first strobe that no lane answers, and the hunt request to all four
       lanes comes while their side is in reset, so they wait idle until the
       hunt timeout (100,000 cycles at its reset value), or for ever with
       HUNT_TIMEOUT 0. A request from merge enable, REALIGN, the timeout or
       a drain restart is lost the same way.
     - high
     - While the merge hunts, a lane whose ``rd_level`` is not 0 but which
       neither holds nor delivers a word for seven cycles gets the hunt
       request again (interface specification, section Merge and lock).
     - Bench run ``+test=reset_lane``: a lane reset while locked, with
       HUNT_TIMEOUT at its reset value and at 0, and one with the merge
       enable set during the reset; the lock comes within two lines of the
       release and holds.
     - fixed
   * - D4
     - Lane 1 stops while locked, HUNT_TIMEOUT 10,000: the drain restart
       after the high-water mark, about every 3,600 cycles, also cleared the
       hunt timer, so no timeout came in 50,000 cycles.
     - medium
     - The timer counts from the start of a hunt (merge enable, lock end,
       REALIGN, timeout) and runs on through drain restarts.
     - Bench run ``+test=lanes``: lane 1 stopped while locked, HUNT_TIMEOUT
       5,000; two event-2 records, each 5,000 cycles (within 64) after the
       one before, and HUNT_TIMEOUTS reads 2.
     - fixed
   * - D6
     - REALIGN at 40.5 MHz on lines of 875 symbols: the word strobed ahead
       holds the next BS on lanes 1 and 2 only, so lanes 0 and 3 hold it and
       pass the mark, and the drain restart to all four lanes makes lanes 1
       and 2 discard the next BS while lanes 0 and 3 stop at it. The split
       repeats every line, 1.8 to 2.7 ms without a lock; at 135 MHz it costs
       one drain (4,200 cycles).
     - high
     - The drain restart goes only to the draining lanes. A lane that holds
       a BS at the start of its hunt while another lane's hunt is long hunts
       on at once (D11), so the split ends at the first hold.
     - Bench run ``+test=lanes``: lanes at 40.5 MHz on lines of 875
       symbols, REALIGN 27 to 31 cycles after the latest lane's BS word;
       the lock comes within two lines of the write.
     - fixed
   * - D11
     - Lines of 448 symbols with the lanes 2 symbols apart (640x480 at 18
       bits per pixel on four lanes has 450): after a lane reset between the
       lanes' blanking starts, lane 3 holds a BS a line before the others,
       110 words apart and inside the 128-word window. Merged words mix
       lines until an SR meets a BS, then the lock is taken on different
       lines again, 147 to 215 times in 100,000 cycles.
     - high
     - Each lane's hunt is measured from its first word: a lane that holds
       less than 16 counts into its hunt while another has hunted 32 counts
       without a blanking start hunts on. The lock serves every line of at
       least 48 words (192 symbols) with the lanes at most 8 words apart
       (design specification, section Merge).
     - Bench run ``+test=skew``: lines of 448 symbols, lanes 2 symbols
       apart, an SR every sixth line, the lane reset released 10, 9 and 8
       lane cycles before lane 0's BS word; one lock within three lines, no
       other link record for seven lines, all four lanes accepted.
     - fixed
   * - E1
     - Enhanced framing, lanes at 135 MHz 0 to 30 symbols apart with the
       BS BF BF BS pair at different positions of their words, lines of 448
       to 900 symbols, REALIGN stepped across lane 0's pair: where a lane's
       hunt starts at the word after its opening BS, or a rule sends a lane on
       from a held opening BS, it holds the closing BS while the others hold
       the opening one. The lock takes both, the first merged word ends it
       with a slot mismatch, and every lane is blocked until its next SR (up
       to 512 lines on a DisplayPort link); at 40.5 MHz too, and with
       ``lane_valid`` 1 in only 0.5 to 0.8 of the cycles at 135 MHz, where
       the pair's two words lie two or more timestamps apart.
     - high
     - The merge keeps the BS positions of each lane's latest delivered
       word, read or discarded. A hold one position before one of those BS
       is the pair's closing BS, whatever the ``lane_valid`` pattern: that
       lane hunts on at once and no lock is taken on the hold, so every lane
       holds the opening BS (interface specification, sections Hunt and
       Merge and lock). A lane reset clears the lane's buffer, and a lane
       whose first word after the release holds only a closing BS locks
       there; that lock ends at the first merged word in a slot mismatch,
       before any lane is accepted again, as the interface specification
       states.
     - Bench run ``+test=lanes``: enhanced framing, lanes skewed with four
       different word offsets, one REALIGN per trial from 8 symbols before
       to 88 after lane 0's opening BS in steps of 4, at 135 MHz on lines of
       448 to 511 and 720 to 900 symbols and at 40.5 MHz on lines of 448 to
       511; one realign record, a lock within two lines that lasts 1.5 lines
       with all four lanes accepted, REALIGNS 1. The same run then paces
       the lanes at 135 MHz (``lane_valid`` in 1 of 2 cycles on lines of 448
       to 511 and 720 to 900 symbols, 3 of 5 and 3 of 4 on lines of 448 to
       900, each lane at its own phase, lanes 0 to 30 symbols apart) and
       steps the REALIGN from 24 symbols before to 88 after the opening BS,
       in steps of 2 or 4 symbols across the pair: 147 trials in all, with
       STATUS read again a line and a half after the lock. The first rule
       (a hold one timestamp after the word at which the hunt started)
       failed 4 of the 75 unpaced trials before it was added, and 2 to 9 of
       the 147 trials with seeds 1 to 5, every one paced; the rule above
       fails none.
     - fixed; limit after a lane reset
   * - E2
     - Lanes at 40.5 MHz with lanes 2 and 3 three and four words behind
       lanes 0 and 1, locked, lines of 448 to 900 symbols with packets.
       CONTROL bit 0 is cleared until every deskew buffer is full and loses
       words, then set again. A lane whose first BS lies more than about 90
       words into its full buffer holds it below the high-water mark, since
       the lane side keeps writing during the hunt, so it does not drain,
       and the merge locks on words from before the loss. The lanes that lead
       fill first and lose more words, so from the first word after the loss
       the merged words join lanes 0 and 1 with lanes 2 and 3 from 12 to 16
       symbol times earlier: packet records of headers that were never sent,
       then a slot mismatch that blocks every lane until its next SR.
     - high
     - A word read with the dropped marker, other than the lock's first
       word, ends the lock as a lost word before it is merged with the
       lane's previous word, and the merge hunts again. The closing-BS rule
       keeps no BS positions of a word delivered at ``rd_level`` 192 or
       more, the only words that can precede a loss (interface
       specification, sections Merge and lock, Deskew buffer and drops).
       A set over full buffers can cost a lock on the old words and one
       realign record.
     - Bench run ``+test=skew``, after its skew trials: lanes at 40.5 MHz,
       eight rounds with the clear held 300 to 600 lane cycles and the
       first BS 39 to 199 words into the full buffer; every packet record
       a header that was sent, every lock end a lost word or the
       high-water mark, REALIGNS matching, lanes 0 and 1 losing more words
       than lanes 2 and 3, and a lock with all four lanes accepted that
       holds over the next line. The merge before the mend failed the six
       rounds with the first BS 103 words or more in (3 records of headers
       never sent, 62 sent headers without a record, lanes blocked); the
       mended merge passes all eight.
     - fixed
