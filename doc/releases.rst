Release notes
=============

A release of the protocol trigger is one commit of this repository and the
run that built it with ``make signoff`` in a clean clone of that commit and
signed off both levels. Main's default build lies between releases, so a
release is rebuilt from its own commit.

========== ========== =================== ========================================
release    commit     run                 state
========== ========== =================== ========================================
1.0        3caa993    release-1.0         released, SIGNOFF PASS at both levels
1.1 trials 3436bba    lane-trial-turned,  built to the top's global route, not
                      top-trial-column    adopted
1.2        c4bb3f9    release-1.2         built, not made: skew across levels
                                          1.200 ns (limit 0.7 ns)
========== ========== =================== ========================================

RTL freeze
----------

The RTL was frozen at commit 4733e22 (the top's last change then was
80a2313). Since then two changes were made, each with its reason from a
report. Commit 562eded registers the top's register read-back in two steps
and selects each lane's read data into a register beside its partition,
because the placed and globally routed reports of run top-routed-first had
their worst ``clk_core`` paths there (stage configuration registers through
3 ns of wire to the read-back multiplexer, and the lane select register to
the lane read data across the die). Commit 66e64d5 registers the merge's
high-water bits beside the lane levels they are decoded from, because the
placed report of run top-routed-second had its worst paths through that
decode. The RTL has not changed since 66e64d5, and every run since
lane-full-first is of it. The bench has since gained three checks (commits
521a028, 8577a25 and 010fb33). Coverage runs in CI, and an RTL change needs
a reason from a report, a review finding or a failing test.

The outlines at the freeze, with the utilization as the plan defines it (for
the lane its cells and macros over the core, for the top its own cells and
macros over the core less partitions, channels and keep-out):

============== ================= ============================= =============================================
level          die (um)          core (um)                     utilization
============== ================= ============================= =============================================
``dptrg_lane`` 822.24 x 910.98   803.04 x 895.86 (1:1.12)      51.8% at the floorplan, 55.0% placed in run
                                                               lane-routed-ninth
``dptrg_top``  3437.76 x 1394.82 3418.56 x 1379.70 (2.48:1)    49.0% at the floorplan, 52.7% placed in run
                                                               top-trial-floorplan
============== ================= ============================= =============================================

Release 1.0
-----------

Release 1.0 is commit 3caa993. Its RTL is that of commit 66e64d5 and its
flow that of commit d41cd55. The commits between d41cd55 and 3caa993 change
only run records, documents and ``signoff/pending``. Run release-1.0 made
it. It was one ``make signoff`` at eight threads (the Makefile's default) in
a clean clone of 3caa993 with an empty build folder, from 13:00 to 17:03 on
2026-12-26, uninterrupted and with nothing pulled into the clone, and
``make`` ended with status 0. The locked limits are not compared in a clone
outside the project's workplace (``lock`` is not applicable there).
``signoff run --only lock`` in the workplace, whose limits files are those of
3caa993, passed on both levels.

Closed
~~~~~~

The figures are those of run release-1.0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - state at release 1.0
   * - sign-off
     - ``dptrg_lane`` SIGNOFF PASS (29 checks) and ``dptrg_top`` SIGNOFF PASS
       (30 checks): design, bench, coverage, mutants, gate-level simulation,
       equivalence, structure, crossings, constraints, slack in both modes
       at three corners, electrical, clocks, routing, antennas, DRC, LVS,
       power and IR at both levels, and the levels check at the top. With
       the release bar (``signoff run ... --release``) on the same build the
       lane passes 30 checks and the top 31.
   * - timing
     - Setup +0.053 ns and hold +0.036 ns at the top, +0.356 and +0.026 ns
       at the lane. Flat timing across the hierarchy has 0 of 16 checks
       negative.
   * - clocks
     - ``clk_core`` skew across levels 0.647 ns (limit 0.7 ns), insertion
       delay 4.355 ns (limit 5.1 ns).
   * - static IR drop
     - The top 0.7267% (budget 0.96%), the partition 0.124% (budget 0.64%).
       At the lane 3 macros the two levels add to 0.713%, against 1.6% at
       the workload's power (2% at 1.25 times it).
   * - function
     - Deskew latency 7 core cycles (limit 8), throughput 1,000 of 1,000,
       scan shift through all 34 chains of the routed top.
   * - own checks
     - All eight pass under ``make signoff``: deskew latency and the
       four-state reset check (both at the RTL), the floorplan and scan
       checks of both levels, scan shift through all 6 chains of the routed
       lane and all 34 of the routed top, flat timing, and ``clk_core``
       insertion delay and skew across levels.
   * - RTL
     - Both levels at full size with ``COMPARATORS`` = 8, frozen at 66e64d5
       (section RTL freeze).
   * - reference model and testbench
     - Twelve runs, all passing under the sign-off command. The gate-level
       runs pass at both levels. Three checks were added for the mutant
       survivors of the merge's enable, port A's memory enable and the
       record FIFO's room count.
   * - constraints
     - Written by level and mode. The early sign-off checks pass on both
       levels. The hand-off constraints carry the port budgets as figures,
       one file a mode and corner, checked in plain OpenSTA.
   * - lane layout
     - Run lane-routed-ninth was signed off in full. Its rebuilds in runs
       top-full-third to release-1.0 passed their own sign-off again, and
       run release-1.0's lane is byte-identical to run top-full-sixth's.
   * - top layout
     - The flow places the capture macros west and the AUX log east, caps
       the density, reorders the scan chains, uses smaller tree buffers,
       registers the macros' read data at their pins with their tie cells,
       splits far register groups, delays clock gates to their free
       registers' median, and repairs on a global route after the trees
       and on the routing stage's own global route with scaled estimates.
       Runs top-full-fourth, top-full-fifth, top-full-sixth and release-1.0
       built it in full with the same overflow (1,904 after the trees,
       1,500 at the routing stage). Detailed routing ends with no violation
       after 9 rounds. Antenna rounds and three ECO rounds follow (clock
       balancing on extracted parasitics, electrical repair on the
       extraction's report, buffers at weak drivers of paths near setup,
       hold repair with a margin on the partitions' outputs, resizing).
   * - hand-off views
     - ``make lane-views`` and ``make top-views`` write GDS, LEF with supply
       pins, Liberty and SPEF at three corners, netlists with and without
       supply pins, constraints per mode and corner and the pin order. The
       top is built from the partition's views alone.
   * - whole builds
     - ``make signoff`` ran end to end in clean clones in runs
       lane-full-first with top-full-first, and then top-full-second. Runs
       top-full-third and top-full-fourth are clean builds restarted after a
       stop, with the sign-off runs and own checks by hand. Run
       top-full-fifth rebuilt both levels on a cached build folder, partly
       by hand. Run top-full-sixth is one ``make signoff`` at eight threads
       in a clean clone, with one deviation (a commit that only removed two
       pending rows, pulled in before sign-off). Run release-1.0 is one
       ``make signoff`` in a clean clone of the release commit, without
       deviation, in 4 hours 2 minutes.
   * - documents
     - The interface specification, the design specification, the design
       review and the integration notes describe the design as built, with
       the figures of run release-1.0.

Open at the release
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - item
     - figure
     - cause
   * - partition aspect (``lane_aspect`` in ``signoff/pending``)
     - 1:1.12 against about 1:1.4
     - At the release the cause was given as the top's outline: four
       partitions of 1:1.4 in a row would make the top 2.0:1, not 2.4:1, at
       the planned utilizations. That statement of the time assumed the top
       to be exactly as wide as its row of partitions, which the
       requirements do not ask. A 1:1.4 partition fits the unchanged outline
       with a column beside the row. What stops it is the top's global
       route, which overflowed 11,495 to 35,259 times before the trees on
       such a partition (section Release 1.1 trials). The pending list's
       ``lane_aspect`` row and the design specification, section Partition
       outline and aspect, give the corrected derivation.
   * - top global-route overflow (``top_groute_overflow`` in
       ``signoff/pending``)
     - 1,904 after the trees, 1,500 at the routing stage, against 0
     - The strip above the partitions is about 69% full on average and 75
       to 90% in its middle rows. The detailed router resolves it (none left
       after its ninth round), and routing, antennas and DRC pass.
   * - mutant survivors
     - lane 29 of 30, top 29 of 30 (limits met)
     - The lane's survivor is caught by a bench check added after the
       release (lane 30 of 30). The top's differs from the design only in no
       mode of the block (known weaknesses).
   * - one parameterized single-port SRAM wrapper
     - two wrappers kept
     - The generate block adds a name to every macro's instance path, which
       the drop maps, the integration notes and every layout do not survive
       (known weaknesses).
   * - small margins
     - setup +0.053 ns on the read-back, shift-mode capacitance 599.2 of
       600 fF on one input buffer
     - Two ``clk_core`` trees with no common path under the read-back, and a
       scan input's net from the west edge to lane 3 (known weaknesses).
   * - exact repetition
     - the top's ECO rounds differed from run top-full-sixth's (+0.053
       against +0.049 ns)
     - The first ECO round named its macro pin buffers in the order of the
       pins' memory addresses, which moves with the session's environment
       and the clone's path (known weaknesses). It was fixed after the
       release (section After the release).
   * - TopMetal1 straps over lane 2
     - stubs only, and lane 2 is the worst drop spot (0.7267%)
     - pdngen drops straps within about 3.2 um of a partition pin (known
       weaknesses).

After the release
~~~~~~~~~~~~~~~~~

These findings on release 1.0 were closed on its own build. The report
excerpts of run release-1.0 are under ``runs/excerpts/release-1.0/``, and
every picture is named after its run. The lane's mutant survivor is caught
by the reset_lane run. The release bar (``signoff run ... --release``) on run
release-1.0's build gives SIGNOFF PASS on the lane (30 checks) and the top
(31 checks), with the lock not applicable in the clone (run release-1.0,
section Release bar).

The top's ECO stage repeats byte for byte from one routed database since
commit d6d59bb, which names the first round's macro pin buffers in pin name
order (run top-trial-eco-repeat). Its database is not release 1.0's, so a
rebuild of main no longer gives release 1.0's top database byte for byte. A
metal-only ECO on release 1.0 starts from the released database itself,
which run release-1.0's build folder holds. It is not in the repository.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

With the tools that the README lists on the path, the kit under
``$PDK_ROOT`` and the flow platform under ``$FLOW_HOME``, check out 3caa993
and run::

    make THREADS=8 signoff

It builds both levels from synthesis to their hand-off views, runs the own
checks and signs off the lane and then the top, recording each verdict in
``runs/signoff.csv``. It takes about 4 hours at eight threads. The run's
processes held 15.3 GB at the highest sample, during the top's sign-off
(sampled from the top's routing stage on, the earlier stages not sampled).
``build/`` may be a link to a cache folder, and a stage reruns when the
content of its inputs changes. Afterwards ``make lane-views`` and ``make
top-views`` leave the views under ``build/views/`` (already built by ``make
signoff``), ``make ir-maps-top`` the drop maps and ``make records RUN=NAME``
the report excerpts and pictures. Keep eight threads, because the lane
repeats byte for byte at a fixed count. At 3caa993 the top's ECO stage may
differ by a few picoseconds with the session's environment and the clone's
path.

Release 1.1 trials
------------------

Release 1.1 was to draw the partition at about 1:1.4 inside the top's
unchanged outline. It was built and not adopted. Commit 3436bba holds its
floorplan behind the build setting ``FLOORPLAN=1.1`` for both levels, and
runs lane-trial-turned and top-trial-column record its trials, with figures
from the flow's own reports at eight threads. Release 1.2 removes the
setting from the flow. To build the trials' floorplan again, check out
3436bba and give the setting to any target, for example::

    git checkout 3436bba
    make FLOORPLAN=1.1 top-groute

The floorplan differs from release 1.0's as follows.

- The partition's core is 715.68 x 1,001.70 um (1:1.40, 52.0%, die 734.88 x
  1,016.82 um, 747,241 um2). Both deskew macros are turned by 90 degrees
  and stand side by side at the middle of the core, with their pin edges
  facing the logic west and east of them. The lane bus stays on the south
  edge and the read port on the north edge. The partition's TopMetal1
  straps are symmetric about its centre line, and the macros are placed so
  that two straps with via stacks cross each of their 224 supply pin
  shapes (the floorplan check counts them and fails on a macro moved by
  8 um). Tie cells move to the macro pins that they tie, which took the
  global-route overflow from 1,136 to 85.
- The top keeps its outline, keep-out, AUX log and pin edges. The row
  starts at x = 398.40 um with a pitch of 756 um (40 strap pitches,
  channels of 21.12 um), so that all four partitions have the same 38
  TopMetal1 straps over them at the same offsets. West of the row a column
  of 367 x 1,017 um holds the two capture macros turned, each with
  TopMetal1 straps of its own that cross every supply pin twice.

It was not adopted for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - item
     - figure
     - cause
   * - top global-route overflow before the trees
     - 15,826 with the capture macros in the column, 35,259 with them on the
       north edge, 32,791 at a lower density, 11,495 with one in the column
       and one on the north edge, against 557 for release 1.0. The rule for
       adoption was at most 1,904 after the trees.
     - The region above the row is 340 um high instead of 446 um, and the
       column is wired only northwards, through the channel between its
       macros (run top-trial-column).
   * - partition setup
     - -0.299 ns after the ECO round, against +0.356 ns for release 1.0's
       lane at sign-off
     - The east logic column's vertical wires detour through the west
       column. The partition was not taken further once the top failed (run
       lane-trial-turned).
   * - ``clk_core`` insertion and skew at the column, the read-back's shared
       trunk
     - not measured
     - No trial of the top reached the clock trees.

Release 1.2
-----------

Release 1.2 keeps release 1.0's RTL, testbench, lane, floorplan and
outlines, and changes the top where release 1.0 left it thin. It becomes
main's default build, so that a rebuild of main gives the released database
again.

- Straps over every partition. Release 1.0's partitions stand 852.00 um
  apart, 45.08 times the top's 18.9 um strap pitch, and lanes 2 and 3 are
  mirrored, so the partitions' TopMetal1 pins fall at phases of 9.91, 11.41,
  3.25 and 4.75 um on lanes 0 to 3 and pdngen drops the top's straps over
  lane 2 (run top-trial-strap-offset). Release 1.2 places the partitions
  850.56 um apart within each pair (1,772 sites of 0.48 um, channels of
  28.32 um), with a centre channel of 18.72 or 19.20 um between the pairs.
  The pins of all four then fall within about 0.3 um of one phase, and the
  top's TopMetal1 straps can run over all four partitions about 9 um from
  their pins. Run release-1.2 built them (below). The top's outline, taps and pin edges stay. The top's lane-bus pins
  follow their partitions by 5.28 to 6.72 um (integration notes), and the lane is not
  rebuilt.
- Read-back clock. The register read-back's launch (``part_select``) and
  capture (``read_stage_word``) registers sit on two ``clk_core`` subtrees
  that split at the port, so no clock path is common and on-chip variation
  takes about 0.4 ns of the path. Release 1.2 builds the top's clock tree so
  that the register file's clock gates and its read stage share one trunk
  near the register file. Insertion delay stays at most 5.1 ns and skew
  across levels at most 0.7 ns.
- Release 1.1's floorplan leaves the flow with its ``FLOORPLAN=1.1``
  setting. Commit 3436bba keeps it (section Release 1.1 trials).

The register file's 552 unused ``STAGE_MASK`` select bits stay as they are
(known weaknesses).

Run release-1.2 built release 1.2 once, with ``make signoff RELEASE=1`` at
eight threads in a clean clone of commit c4bb3f9 (records in runs/). What it
showed:

- The lane is release 1.0's byte for byte (database, DEF, netlist, LEF and
  Liberty views; GDS and SPEF apart from their dates), and SIGNOFF PASS with
  30 checks, the lock compared.
- The partitions stand at x = 36.48, 887.04, 1,728.48 and 2,579.04 um, every
  position on the site grid, with 43 full TopMetal1 straps of the top over
  each, 7.10 um or more from every pin. The top's worst drop went from
  0.7267% at lane 2 to 0.6531% at lane 1 (every named spot lower; run release-1.2).
- The read-back path that set release 1.0's margin has 0.139 ns of
  common-path credit and +0.655 ns of slack; flat timing passes in both
  modes at both corners (setup +0.035 ns at the top).
- The top is SIGNOFF FAIL (29 checks passed): slew on 34 antenna-diode pins (up to 2.602 ns against 2.507 ns), capacitance on 3 pins (up to 317.5 fF against 300 fF) and clock slew at the typical corner on 7 pins (up to 153.16 ps against 150 ps); DRC, LVS, antennas, routing, IR, timing slack and the function checks pass.
- ``clk_core`` skew across levels is 1.200 ns against 0.7 ns: the top's own
  registers spread from 3.472 to 4.671 ns (run top-trial-skew gives the
  cause and three attempts). The release bar was not run: the Makefile
  passed ``--release`` with ``--record``, which sign-off refuses (fixed in
  commit 0050c7c).

Release 1.2 is therefore not a release. Release 1.0 stays the signed-off
release and is rebuilt from commit 3caa993. Main after c4bb3f9 unbuffers the
read registers before they move to their macro pins (commit 24a11b4, kept
by 4ecbf16) and has not been built in full.
