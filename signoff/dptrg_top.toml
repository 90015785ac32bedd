include = "signoff/dptrg_top.limits.toml"
design = "designs/dptrg_top.json"
patience = 4

# The partition's views: its hand-off views by default, as the top's flow reads them, and those of the placed
# partition where CI has no routed one (-D lane_views=build/lane)
[vars]
lane_views = "build/views/lane"

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dptrg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dptrg_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The partition's views, each timing view written in a session of its own corner
[[macro]]
name = "dptrg_lane"
lef = "$lane_views/dptrg_lane.lef"
gds = "$lane_views/dptrg_lane.gds"
lib = { slow = "$lane_views/dptrg_lane.slow.lib", typical = "$lane_views/dptrg_lane.typ.lib", fast = "$lane_views/dptrg_lane.fast.lib" }

# Supply taps: five a rail on TopMetal2, three on the north edge and two on the south, as in the specification,
# section Power grid. The points are written by flow/power_taps.tcl from the top's grid ('make top-power-taps').
[power]
sources.VDD = [["TopMetal2", 572.96, 1381.81], ["TopMetal2", 1718.88, 1381.81], ["TopMetal2", 2864.80, 1381.81], ["TopMetal2", 859.44, 21.01], ["TopMetal2", 2578.32, 21.01]]
sources.VSS = [["TopMetal2", 572.96, 1372.36], ["TopMetal2", 1718.88, 1372.36], ["TopMetal2", 2864.80, 1372.36], ["TopMetal2", 859.44, 11.56], ["TopMetal2", 2578.32, 11.56]]

# Shift-mode budgets of the functional ports, as in functional mode
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "trig_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets, AUX and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The record types are 1 to 4, so bit 63 of a trigger record is always 0 (interface specification, section
# Trigger records)
[[allow]]
what = "constant_output"
names = ["trig_data[63]"]
reason = "the highest bit of the record type, which no record type sets"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["aux_in"]
to = ["u_aux.u_aux_sync.stage"]
reason = "the AUX line is asynchronous and passes two synchronizer flops, as in the specification, section AUX decoder"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first", "u_core_reset.second"]
modes = ["func"]
reason = "raw core reset into the top's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane_n"]
to = ["u_lane*.rst_core_n", "u_lane*.rst_lane_n"]
modes = ["func"]
reason = "raw resets to the partitions' reset pins; the partitions' own synchronizers take them, and the partition's sign-off checks those crossings"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Own checks, each shown to fail on a planted bug
[[fault]]
patch = "tests/faults/merge_latency_stages.patch"
command = "make check-latency"
says = "cycles, limit 8"

[[fault]]
patch = "tests/faults/record_queue_no_reset.patch"
command = "make check-xstate"
says = "trig_valid is X or Z"

[[fault]]
patch = "tests/faults/history_valid_no_reset.patch"
command = "make check-xstate"
says = "rd_hits is X or Z"
