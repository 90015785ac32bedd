Top: the ECO stage repeated from one routed database (trial)
============================================================

Run release-1.0's routed top (its routing-stage database, byte for byte
that of run top-full-sixth) taken through the finish and ECO stages as the
Makefile's recipe runs them, at eight threads on seven cores, each stage
in a session of its own, in a build folder of its own.

Why: runs top-full-sixth and release-1.0 built the same inputs and parted
in the first ECO round, where the incremental detailed route of the 749
touched nets assigned 33,406 and 34,090 wires to tracks against 33,422 and
34,097, with every line of the log before it the same. Their ECO stages
ended at +0.049 and +0.053 ns of setup. A later metal-only ECO must start
from the released database, so the stage has to repeat.

Cause
-----

The first round, stopped after the detailed router's track assignment, was
run from one finish-stage database under five conditions:

================================================ ================= ============ ================
session                                          database before   route        track assignment
                                                 the global route  guides       (second pass)
================================================ ================= ============ ================
as the flow runs it                              reference         reference    33,422 / 34,097
the same again                                   identical         identical    33,422 / 34,097
address randomization off (``setarch -R``)       identical         identical    33,422 / 34,097
one more environment variable (333 characters)   differs           differs      33,425 / 34,085
a clone at a longer path                         differs           differs      33,419 / 34,095
================================================ ================= ============ ================

The database differed before any routing. The ten buffers that the round
puts at macro and partition input pins (``repair_extracted_electrical`` in
flow/top_eco.tcl) stood at the same places with the same loads, but under
other names. ``eco1_pin_buffer_021390`` drove ``u_lane1/scan_mode`` in the
first three sessions, ``u_lane2/scan_mode`` with the extra variable and
``A_REN`` of the AUX log macro at the longer path. The step took the pins
in the order of ``lsort -unique`` over the STA pin objects, whose Tcl
names hold their memory addresses. That order follows the layout of the
heap, which the length of the environment and of the working folder's path
changed here, while address randomization shifts every address alike and
leaves the order as it was. Renamed, the nets reach the global and
detailed routers in another order, and the round's incremental route came
out differently. Run release-1.0's final database has the buffers named as
in the first three sessions, and run top-full-sixth's in a fourth order,
which explains the two runs' difference. The router itself repeated: the
first two sessions gave byte-identical databases after the detailed
router's first two iterations.

Fix
---

The step now takes the pins in name order (flow/top_eco.tcl), so
``eco1_pin_buffer_021390`` drives ``A_MEN`` of the AUX log macro and
``eco1_pin_buffer_921399`` drives ``u_lane3/scan_mode`` in every session.
With it, the first round from the build's own clone and from a clone at a
longer path gave byte-identical databases before and after the global
route, identical guides and the same track assignment (33,385 / 34,062).

Then the whole finish and ECO stages ran twice from the routing-stage
database: build 1 from the build's own clone, build 2 from the clone at
the longer path with the extra environment variable.

The two builds gave the same database: ``final.odb``, the DEF, the
netlist, the timing report and the router's violation report are
byte-identical, the three parasitics files differ in their date lines
alone, and the ECO stage's logs differ only in the run times and memory
figures. Their rounds, with the two runs before the fix:

============================================ ================ ================ ================ ================
figure (flow's extraction)                   top-full-sixth   release-1.0      build 1          build 2
============================================ ================ ================ ================ ================
first round's track assignment               33,406 / 34,090  33,422 / 34,097  33,385 / 34,062  33,385 / 34,062
after round 1, setup and hold                -1.063, +0.035   -1.056, +0.035   -1.024, +0.026   -1.024, +0.026
after round 2, setup and hold                +0.030, +0.034   +0.018, +0.037   +0.018, +0.040   +0.018, +0.040
cells resized in round 3                     65               70               71               71
after round 3, setup and hold                +0.049, +0.034   +0.053, +0.036   +0.060, +0.035   +0.060, +0.035
router violations, antenna nets at the end   0, 0             0, 0             0, 0             0, 0
whole ECO stage                              74 minutes       61 minutes       90 minutes       88 minutes
============================================ ================ ================ ================ ================

Setup and hold are in ns, ``clk_core`` at the slow and fast corners;
``clk_lane`` ends at +1.978 ns in both builds. The finish stage gave the
same database in both builds and in a third run before them (its
parasitics files differ in their date lines alone).

The new order of the pin buffers is a different start for the incremental
route, so the fixed flow does not rebuild run release-1.0's top: its
rounds end at +0.060 ns, against +0.053 ns in that run. A metal-only ECO
on release 1.0 therefore starts from run release-1.0's own final database,
kept with the release. A rebuild of 3caa993 gives that database only in a
session whose addresses put the ten pins in that run's order, as the first
three sessions here did, and nothing at that commit ensures it.

Not checked
-----------

Only sign-off's timing group was run on the builds' database, and it
passes: setup +0.060 ns on the register read-back (``part_select[2]`` to
``read_stage_word[31]``, the path of run release-1.0), hold +0.035 ns at
the fast corner into the high capture macro's ``A_DIN[24]``, worst
capacitance 290.9 of 300 fF (599.2 of 600 fF in shift mode, as before) and
``clk_core`` port skew 0.216 ns. Routing, DRC, LVS, drop and the own
checks, skew across levels among them, were not run on it, and no other
thread count was tried. The list of registers fed from the partitions,
which the hold step of each round gives a larger hold uncertainty, is
sorted by address too (``partition_fed_register_clocks``); it is only
passed to ``set_clock_uncertainty`` as a set, so it was left as it is. The
global-route and tree databases of the earlier stages, which differed
between runs top-full-sixth and release-1.0 by 16 to 24 bytes, were not
traced here, since the routing stage's database repeats. The third round
reports ``Repair touched 0 routed nets`` though it resized 71 cells (70 in
run release-1.0); that count was not traced either.
