Runs
====

Each row is one run of the flow. Setup figures are at the slow corner with 5%
OCV, hold at the fast corner. Before the clock tree both are with ideal
clocks, so hold is not judged there. Overflow is that of the last global
route. DRC is the router's count after detailed routing. Area is the core
area. Figures after routing come from the flow's own extraction, which is
nominal up to lane-routed-first and scaled as sign-off's from
lane-routed-second on; a run's record gives sign-off's figures beside them.
DRC after lane-routed-second is sign-off's router check.

================================== ======== ======= ========= ========= ====== ======= ========= ==== ========== ================
run                                RTL      stage   WNS core  WNS lane  TNS    hold    overflow  DRC  instances  core area (um2)
================================== ======== ======= ========= ========= ====== ======= ========= ==== ========== ================
``lane-c12-first``                 6b4b2ee  groute  -2.25     n/a       n/a    -0.09   551       n/a  14,624     not recorded
``top-c12-first``                  6b4b2ee  place   -6.77     n/a       -313   n/a     53,506    n/a  41,778     4,910,419
``lane-c8``                        8dbe444  groute  +0.519    +1.457    0      -0.266  0         n/a  11,983     719,411
``top-c8-strip``                   df668d3  groute  -0.332    +1.595    -0.36  -0.718  3,358     n/a  34,044     4,677,821
``lane-routed-first``              27addc8  finish  -0.174    +0.231    n/a    +0.032  345       0    13,124     719,411
``lane-routed-second``             4733e22  finish  -0.215    -1.500    n/a    -0.035  0         0    13,329     719,411
``top-trial-tree``                 80a2313  cts     -0.957    +2.212    n/a    +0.025  3,858     n/a  n/a        4,677,821
``top-routed-first``               80a2313  route   -19.677   +1.968    -2342  -0.364  4,554     4918 40,816     4,690,743
``lane-routed-third``              4733e22  finish  +0.037    -1.490    n/a    +0.029  155       1    13,306     719,411
``top-routed-second``              562eded  route   -18.255   +2.039    -3262  -0.895  5,650     1567 41,346     4,690,743
``top-placed-third``               66e64d5  place   -1.092    +2.993    n/a    n/a     n/a       n/a  n/a        4,690,743
``lane-full-first``                66e64d5  finish  +0.037    -1.490    n/a    +0.029  155       1    13,306     719,411
``top-full-first``                 66e64d5  route   -15.831   +2.129    -488   -0.007  3,806     1123 40,835     4,716,590
``lane-routed-fourth``             66e64d5  finish  -0.422    +1.550    n/a    +0.045  n/a       1    n/a        719,411
``top-trial-lane-delay``           66e64d5  cts     -1.259    +2.232    n/a    +0.025  3,998     n/a  n/a        4,716,590
``lane-trial-fence``               66e64d5  groute  -0.052    +0.857    n/a    n/a     7,134     n/a  n/a        719,411
``top-trial-tree-distance``        66e64d5  cts     -1.216    +2.232    n/a    +0.030  n/a       n/a  n/a        4,716,590
``lane-routed-fifth``              66e64d5  finish  +0.198    +0.391    n/a    +0.055  142       0    13,476     719,411
``top-full-second``                66e64d5  route   -10.385   +2.145    -667   -0.010  3,998     1086 40,328     4,716,590
``top-trial-new-lane``             66e64d5  route   -4.642    +2.268    n/a    -0.143  6,088     n/a  n/a        4,716,590
``lane-trial-band``                66e64d5  finish  +0.071    +1.047    n/a    +0.060  n/a       0    n/a        719,411
``top-trial-tree-order``           66e64d5  cts     -1.243    +2.232    n/a    +0.025  n/a       n/a  n/a        4,716,590
``top-trial-floorplan``            66e64d5  groute  -9.440    +2.283    n/a    -0.139  2,090     n/a  n/a        4,716,590
``top-trial-tree-groute``          66e64d5  groute  +0.008    +2.300    n/a    -0.061  2,240     n/a  n/a        4,716,590
``lane-routed-sixth``              66e64d5  finish  -0.058    +1.111    n/a    +0.045  n/a       0    13,706     719,411
``lane-routed-seventh``            66e64d5  finish  -0.229    +1.126    n/a    +0.052  2         0    13,692     719,411
``lane-trial-eco``                 66e64d5  finish  +0.334    +0.835    n/a    +0.052  n/a       0    n/a        719,411
``lane-routed-eighth``             66e64d5  finish  +0.334    +0.835    n/a    +0.052  2         0    13,700     719,411
``lane-routed-ninth``              66e64d5  finish  +0.356    +0.737    n/a    +0.026  7         0    13,672     719,411
``top-trial-route``                66e64d5  route   -9.729    +2.232    n/a    -0.032  2,352     0    n/a        4,716,590
``top-trial-route-repair``         66e64d5  route   -1.916    +2.228    n/a    -0.037  2,352     0    n/a        4,716,590
``top-trial-route-cover``          66e64d5  groute  -0.438    +2.123    n/a    +0.037  2,049     n/a  n/a        4,716,590
``top-trial-finish-incremental``   66e64d5  finish  -4.781    +2.225    n/a    +0.047  2,352     0    n/a        4,716,590
``top-trial-signoff``              66e64d5  finish  -1.916    +2.228    n/a    -0.037  2,352     0    40,308     4,716,590
``top-full-third``                 66e64d5  finish  -1.606    +1.874    -214   -0.038  2,049     0    40,102     4,716,590
``top-trial-eco``                  66e64d5  finish  -0.740    +2.252    -3.43  -0.066  2,352     0    n/a        4,716,590
``top-trial-scale``                66e64d5  route   -0.810    +2.012    n/a    +0.031  1,503     n/a  n/a        4,716,590
``top-trial-gates``                66e64d5  route   -0.515    +2.034    n/a    +0.016  1,611     0    n/a        4,716,590
``top-full-fourth``                66e64d5  finish  -0.321    +1.988    -1.47  -0.029  1,500     0    40,234     4,716,590
``top-trial-eco-buffers``          66e64d5  finish  -0.431    +1.984    -1.11  -0.036  1,500     0    n/a        4,716,590
``top-trial-eco-clocks``           66e64d5  finish  -0.924    +1.979    -5.66  +0.020  1,500     0    n/a        4,716,590
``top-full-fifth``                 66e64d5  finish  -0.184    +2.002    -0.18  +0.037  1,500     0    40,366     4,716,590
``top-trial-eco-round-three``      66e64d5  finish  -0.126    +2.002    n/a    +0.040  1,500     0    n/a        4,716,590
``top-trial-eco-setup-buffers``    66e64d5  finish  +0.042    +2.002    n/a    +0.041  1,500     0    n/a        4,716,590
``top-trial-eco-capacitance``      66e64d5  finish  +0.118    +1.978    n/a    +0.036  1,500     0    n/a        4,716,590
``top-full-sixth``                 66e64d5  finish  +0.049    +1.980    n/a    +0.034  1,500     0    40,448     4,716,590
``release-1.0``                    66e64d5  finish  +0.053    +1.978    n/a    +0.036  1,500     0    40,437     4,716,590
``lane-trial-turned``              66e64d5  finish  -0.299    +1.890    n/a    +0.028  109       0    13,824     716,897
``top-trial-column``               66e64d5  groute  -5.956    +2.114    n/a    n/a     15,826    n/a  n/a        4,716,590
``release-1.2``                    66e64d5  finish  +0.035    +2.027    n/a    +0.031  1,909     0    n/a        4,716,590
``top-trial-skew``                 66e64d5  finish  +0.029    +2.013    n/a    +0.035  1,809     n/a  n/a        4,716,590
``top-trial-eco-repeat``           66e64d5  finish  +0.060    +1.978    n/a    +0.035  1,500     0    n/a        4,716,590
``rtl-repairs-first`` (lane)       038c8e3  finish  +0.138    +1.478    n/a    +0.009  16        0    n/a        719,411
``rtl-repairs-first`` (top)        be35f14  groute  -0.987    +2.036    n/a    -0.208  5,817     n/a  n/a        4,716,590
``rtl-repairs-layout`` (lane)      9e6ce44  finish  +0.085    +1.426    n/a    +0.044  6         0    n/a        719,411
``rtl-repairs-layout`` (top)       f70ffd6  groute  -2.009    +2.092    n/a    -0.080  2,202     n/a  n/a        4,716,590
``rtl-final-layout`` (top)         9be8444  route   -4.153    +2.078    n/a    -0.044  4,553     0    n/a        4,716,590
``rtl-paced-layout`` (top)         5dd1a50  route   -1.452    +2.075    -138   -0.030  1,965     0    n/a        4,716,590
``rtl-loss-layout`` (lane)         134d8df  finish  +0.085    +1.426    n/a    +0.044  6         0    n/a        719,411
``rtl-loss-layout`` (top)          134d8df  route   -0.372    +2.073    -3.40  -0.093  2,129     0    n/a        4,716,590
``rtl-eco-layout`` (lane)          134d8df  finish  +0.085    +1.426    n/a    +0.044  23        0    n/a        719,411
``rtl-eco-layout`` (top)           134d8df  eco 3   -0.188    +2.054    n/a    +0.037  2,255     n/a  n/a        4,716,590
``rtl-frozen-outline`` (top)       1d544d8  tree    -0.283    +2.127    n/a    -0.066  2,910     n/a  n/a        4,716,590
``rtl-cut-guides`` (top)           a2bca06  finish  +0.006    +2.064    n/a    +0.016  2,713     0    n/a        4,716,587
================================== ======== ======= ========= ========= ====== ======= ========= ==== ========== ================

Records:

- ``lane-c12-first.rst``: the lane at 12 comparators, which decided the
  comparator count together with the top's first run
- ``top-c12-first.rst``: the top's first placement
- ``lane-c8.rst``: the lane at 8 comparators, on the trial target
- ``top-c8-strip.rst``: the top with the strip sized as placed, on the trial
  target after repair at global route
- ``lane-routed-first.rst``: the lane's first clock tree, routing and GDS, and
  sign-off's timing and layout checks on it
- ``lane-routed-second.rst``: the lane's second pass, with parasitics scaled as
  sign-off scales them, shift-mode hold repair and the full sign-off run
- ``top-trial-tree.rst``: a trial of the top's clock trees and of the pin-escape
  band under the north macros, on the earlier lane
- ``top-routed-first.rst``: the top's first pass through the clock trees and
  routing
- ``lane-routed-third.rst``: the lane with the scan outputs' port buffers and
  the hold-only repair, the finish stage's pin access fix, and its whole
  sign-off run
- ``top-routed-second.rst``: the top on the changed read-back RTL, with repair
  at placement, four rounds of detailed routing and its whole sign-off run
- ``top-placed-third.rst``: the top placed on the merge's registered
  high-water bits
- ``lane-full-first.rst``: the lane of the first end-to-end ``make signoff``
  pass, and the cause of its setup and slew misses
- ``top-full-first.rst``: the top of that pass, with the margin blockages that
  met the placement bound, and its whole sign-off run
- ``lane-routed-fourth.rst``: the lane with scaled slow-corner estimates, a
  trial not taken as the hand-off
- ``top-trial-lane-delay.rst``: delayed partition clocks at the clock-tree
  stage, and a lower placement density, as trials
- ``lane-trial-fence.rst``: the lane side, then the descrambler's registers
  alone, fenced into the south band; both raised the global-route overflow
- ``top-trial-tree-distance.rst``: the top's clock tree with a buffer every
  200 um
- ``lane-routed-fifth.rst``: the lane with scaled estimates, scan input
  buffers and far-register clock buffers; setup, hold, routing and LVS met
  at sign-off, electrical open
- ``top-full-second.rst``: the second full pass, with the partitions' clock
  pins delayed; skew across levels 0.703 ns, and its whole sign-off run
- ``top-trial-new-lane.rst``: the top on the lane-routed-fifth views with
  the scan input and far-register buffers, stopped in routing
- ``lane-trial-band.rst``: the lane with buffers at its macros' pins and
  repeaters across the macro band, and five variants of the finish
  stage's repair
- ``top-trial-tree-order.rst``: the top's clock tree with smaller buffers,
  scan chains reordered along it, and a leaf balancing that crashed
- ``top-trial-floorplan.rst``: the top with both capture halves west and the
  AUX log east, and global placement's density capped; judged at the global
  route after the trees
- ``top-trial-tree-groute.rst``: a repair on a global route after the trees,
  and registers moved to the macros' read pins
- ``lane-routed-sixth.rst``: the lane's clean build with the band buffering,
  reordered scan and smaller clock buffers, and its whole sign-off run
- ``lane-routed-seventh.rst``: the lane with its read registers at the macro
  pins and the tree builder's own buffers, and its whole sign-off run
- ``lane-trial-eco.rst``: two resizing ECO rounds on the finished lane of run
  lane-routed-seventh
- ``lane-routed-eighth.rst``: the lane's clean build with the resizing ECO in
  its finish stage, and its whole sign-off run; open on one net
- ``lane-routed-ninth.rst``: the lane with repeaters on the scan links across
  the macro band and the repairs' legalization held to the changed cells, and
  its whole sign-off run; SIGNOFF PASS once the stale rows went
- ``top-trial-route.rst``: the top of run top-trial-tree-groute routed in
  detail to the router's end, with three antenna rounds; no violation left,
  setup missed on nets that the routing stage's global route detoured again
- ``top-trial-route-repair.rst``: the same top routed with a repair on the
  routing stage's own global route; setup -1.916 ns once routed, no
  detoured net left on the worst paths
- ``top-trial-route-cover.rst``: a clean build at eight threads, whose
  lane matched run lane-routed-ninth byte for byte and whose top stopped in
  the routing stage's repair on CUGR guides that miss pins; the fix, tried
  through that repair
- ``top-trial-finish-incremental.rst``: the finish stage's repair and the
  ECO round on the top with an incremental reroute of the touched nets;
  the ECO no longer stops, but the repair's new nets, which it cannot
  estimate, cost setup
- ``top-trial-signoff.rst``: the routed top of run top-trial-route-repair
  through the finish stage without repair, and its whole sign-off run;
  routing, DRC and the top's own LVS pass
- ``top-trial-eco.rst``: the resizing ECO round alone on the top of run
  top-trial-signoff, with an incremental reroute; setup -1.916 to -0.740 ns
- ``top-full-third.rst``: the third full pass, a clean build on the current
  flow with the lane rebuilt byte for byte, both sign-off runs, the own
  checks and the top's drop maps; routing, antennas, LVS and IR pass
- ``top-trial-scale.rst``: the top's estimates scaled by 1.40 at every stage;
  repair buffers strung in chains, and setup before detailed routing worse
  than with the scale at the routing stage alone; stopped
- ``top-trial-gates.rst``: tie cells beside their loads, far register groups
  split, clock gates delayed to the free registers' median and the routing
  stage's repair on scaled estimates; routed to no violation, then stopped
  on its own extraction (net names with spaces, fixed)
- ``top-full-fourth.rst``: the fourth full pass, with those changes, the
  partitions' clock pins balanced in the ECO round, both sign-off runs and
  the own checks; setup -0.321 ns, clock-pin slew met, skew across levels
  worse
- ``top-trial-eco-buffers.rst``: buffers at weak drivers and hold by cell
  swaps in the ECO round on that top; lower TNS, worse WNS and hold; not
  taken
- ``top-trial-eco-clocks.rst``: three trials of an ECO round with the
  clocks balanced on extracted parasitics, the resizer's design repair and
  hold repair, on that top; skew across levels 0.643 ns and hold met, setup
  lost to the repair's new nets, which it sized as bare pins
- ``top-full-fifth.rst``: the fifth full pass, with the ECO round's clock
  balancing, repairs on the extraction's own report and a second round,
  both sign-off runs and the own checks; setup -0.184 ns on one endpoint,
  hold met, skew across levels met, slew open on the scan mode port's net
- ``top-trial-eco-round-three.rst``: a third ECO round on that top, with a
  buffer beside input ports; setup -0.126 ns and slew met by sign-off's
  timing checks alone
- ``top-trial-eco-setup-buffers.rst``: a third ECO round on that top that
  also buffers weak logic drivers of the paths within 0.05 ns of setup;
  setup +0.042 ns, hold +0.041 ns and electrical met by sign-off's timing
  checks alone
- ``top-trial-eco-capacitance.rst``: the three ECO rounds at four threads on
  that top's routing-stage database, which left one delay cell 5.8 fF over
  its capacitance limit, and a fourth round that judged capacitance at
  0.27 pF and mended it (not in the flow)
- ``top-full-sixth.rst``: one ``make signoff`` in a clean clone at eight
  threads; both levels SIGNOFF PASS, every own check passes (setup
  +0.049 ns, hold +0.034 ns, skew across levels 0.642 ns, flat timing met)
- ``release-1.0.rst``: release 1.0, one ``make signoff`` in a clean clone
  of the release commit 3caa993 at eight threads; both levels SIGNOFF PASS,
  every own check passes (setup +0.053 ns, hold +0.036 ns, skew across
  levels 0.647 ns); the lane repeats run top-full-sixth byte for byte, the
  top's ECO rounds differ a little from the first reroute on
- ``top-trial-strap-offset.rst``: why the top's TopMetal1 straps stop
  short of lane 2 (pdngen drops a strap within 3.19 um of a partition's
  pin; lane 2's pins stand 2.00 um from them), and why no stripe offset
  alone crosses all four partitions
- ``lane-trial-turned.rst``: the partition at 1:1.4 with its deskew
  macros turned (``FLOORPLAN=1.1`` at commit 3436bba): three placements, tie cells moved to
  the macro pins (overflow 1,136 to 85), then routed to -0.299 ns of setup,
  where nets in the east column detour through the west one
- ``top-trial-column.rst``: the top on that partition with a column beside
  the row: the capture macros in the column (15,826 overflows before the
  trees), the same at lower density (32,791), on the north edge
  (35,259) and one in each place (11,495), and a fence of the register
  file that the tools could not place; not adopted
- ``release-1.2.rst``: release 1.2 (partitions moved so that the top's
  straps cross all four, the register file's clock trunk), one ``make
  signoff RELEASE=1`` in a clean clone of c4bb3f9 at eight threads; the lane
  repeats release 1.0 byte for byte and is SIGNOFF PASS; flat timing met;
  skew across levels 1.200 ns (failed), the top's sign-off failed on slew,
  capacitance and clock slew, and sign-off refused ``--release`` with
  ``--record``; not a release
- ``top-trial-skew.rst``: why release 1.2's skew across levels failed (the
  top's own registers from a register file mask to a far AUX decoder
  register), and three attempts: late gated registers fed from their gate,
  the same with the read registers unbuffered, and that routed with the
  partitions centred by the ECO round (about 0.925 ns)
- ``top-trial-eco-repeat.rst``: why the top's ECO stage did not repeat
  (the first round took its macro pin buffers in the order of the pin
  objects' memory addresses, which moved with the session's environment and
  working folder), the fix (name order), and two builds of the finish and
  ECO stages from one routed database, from different folders and
  environments, that gave the same database byte for byte (setup
  +0.060 ns, hold +0.035 ns by sign-off's timing group)
- ``rtl-repairs-first.rst``: the first layout of the repaired RTL (faults
  D1 to D11): the lane's ECO round crashed at its first setup move until
  the global router's incremental mode was held open around it, and the
  top's overflow after the trees rose from 2,019 to 5,817
- ``rtl-repairs-layout.rst``: the repaired RTL laid out by ``make``: the
  lane signed off (SIGNOFF PASS) once its ECO round split the net that
  sign-off found over 300 fF; the top's placement trials (density 0.55 with
  a cap of 0.72 took the overflow after the trees from 5,817 to 2,420), and
  the resizer's stop on nets whose guides miss a pin (RSZ-0074), mended by
  routing those nets again after each global route
- ``rtl-final-layout.rst``: the top of the first closing-BS rule (design
  review E1), routed at -4.153 ns behind strings of rebuffer cells that
  the repair on placement estimates had put in series; stopped in its ECO
  stage
- ``rtl-paced-layout.rst``: the RTL with the closing-BS rule for paced
  lanes: the lane SIGNOFF PASS on commit 891f12c, the top's function
  checks, and the top laid out with its repair on placement estimates
  without buffering
- ``rtl-loss-layout.rst``: the RTL whose merge ends a lock at a word read
  with the dropped marker (design review E2): the lane SIGNOFF PASS on
  commit 134d8df, the top's function checks, and the top routed at
  -0.372 ns, its ECO stage unfinished (its first round's extraction at
  -2.191 ns behind two delay cells that the round added, its second at
  -0.284 ns)
- ``rtl-eco-layout.rst``: the same RTL rebuilt at both levels from an
  empty cache, the lane SIGNOFF PASS on commit ceb8801, and the top routed
  at -0.775 ns with its ECO round's fanout buffers kept off the delay cells
  and its timing graph built again after that round's repair: -0.504 ns
  after the first round and -0.188 ns after the third; not signed off
- ``rtl-frozen-outline.rst``: the same RTL with the top's core held at the
  outline frozen with the RTL (54.7% placed, 2,910 overflows after the
  trees, -0.283 ns after the tree stage); routing not ended, not signed off
- ``rtl-cut-guides.rst``: the same top routed in 53 minutes with its
  route guides cut into pieces, +0.008 ns setup and +0.016 ns hold after
  its ECO stage, sign-off of that top failing only on the scan_mode net's
  slew, the finish stage's slew chains after it; the lane SIGNOFF PASS on
  commit 4b097c4

Pictures of the release 1.1 trials: ``lane_trial_turned_units.png``,
``lane_trial_turned_congestion.png``, ``lane_trial_turned_density_congestion.png``,
``lane_trial_turned_ties_units.png`` and ``lane_trial_turned_ties_congestion.png``
(run lane-trial-turned), and ``top_trial_column_*.png``,
``top_trial_north_capture_*.png``, ``top_trial_column_density_*.png`` and
``top_trial_split_capture_*.png``
(cells by unit and congestion at the global route before the trees, run
top-trial-column).

Pictures: ``release_1_0_final.png`` (the routed top of run release-1.0 by
layer), ``release_1_0_units.png`` and ``lane_release_1_0_units.png`` (both
levels of that run placed, cells by unit), ``ir_release_1_0_*.png`` (its drop
maps), ``top_full_sixth_units.png`` and ``lane_top_full_sixth_units.png``
(both levels of run top-full-sixth placed, cells by unit),
``top_full_sixth_final.png`` (the routed top of run top-full-sixth by layer),
``ir_top_full_sixth_*.png`` (its drop maps), ``top_full_fifth_final.png`` (the
routed top of run top-full-fifth by layer), ``ir_top_full_fifth_*.png`` (its
drop maps), ``top_full_fourth_units.png``,
``top_full_fourth_tree_congestion.png`` and ``top_full_fourth_final.png`` (run
top-full-fourth placed by unit, its congestion after the trees and routed by
layer), ``ir_top_full_fourth_*.png`` (its drop maps),
``top_full_third_units.png``, ``top_full_third_tree_congestion.png`` and
``top_full_third_final.png`` (run top-full-third placed by unit, its
congestion after the trees and routed by layer), ``ir_top_full_third_*.png``
(its drop maps), ``top_trial_signoff_final.png`` (the routed top of run
top-trial-signoff by layer), ``lane_routed_ninth_final.png`` (the routed lane
of run lane-routed-ninth by layer) and ``ir_lane_routed_ninth_*.png`` (its
drop maps), ``lane_routed_eighth_units.png`` and
``lane_routed_eighth_final.png`` (the lane of run lane-routed-eighth placed by
unit and routed by layer), ``lane_routed_fifth_place.png`` and
``top_full_first_place.png`` (placed layouts of runs lane-routed-fifth and
top-full-first, whose placement top-full-second repeats),
``top_placed_third_place.png`` (run top-placed-third),
``lane_routed_fifth_final.png`` (the routed lane of run lane-routed-fifth),
``top_full_second_routed.png`` (the routed top of run top-full-second),
``top_full_second_units.png``, ``top_full_second_final.png`` and
``lane_routed_fifth_units.png`` (the top of run top-full-second placed by unit
and routed by layer, and the lane of run lane-routed-fifth placed by unit,
drawn afterwards from the runs' kept databases),
``top_full_second_congestion.png`` (routing congestion of the top's
global-route stage in run top-full-second), ``ir_lane_routed_fifth_*.png`` and
``ir_top_full_second_*.png`` (drop maps of runs lane-routed-fifth and
top-full-second).

Report excerpts are in ``excerpts/``, one folder for each run, made by
``make records RUN=NAME`` (flow/excerpt.sh): ``excerpts/release-1.0/`` for run
release-1.0. ``excerpts/ir_top_full_third.txt`` holds the drop-map figures of
run top-full-third.
