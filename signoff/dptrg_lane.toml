include = "signoff/dptrg_lane.limits.toml"
design = "designs/dptrg_lane.json"

[files]
synth = "build/lane/synth.v"
odb = "build/lane/final.odb"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dptrg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dptrg_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's macros, which the lane's bench instantiates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets of the partition, derived in the specification, section Timing budgets
[[timing.port]]
name = "lane_*"
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rd_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Configuration write data bits that no lane register holds: the top drives one 32-bit bus to every lane, and
# the lane registers use bits 8 to 0 and 24 to 16 (interface specification, section Lane registers)
[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register holds configuration write data bits 9 to 15 or 25 to 31"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_read.commit_gray", "u_write.write_gray"]
reason = "Gray-coded committed read pointer into the lane side (two stages) and write pointer into the core side (three stages), as in the specification, section Deskew buffer"

[[crossing]]
scheme = "reset"
from = ["rst_lane_n", "rst_core_n"]
to = ["u_lane_reset.first", "u_lane_reset.second", "u_lane_reset_sync.stage", "u_core_reset.first", "u_core_reset.second"]
modes = ["func"]
reason = "raw resets into the reset synchronizers of the lane side, of the core side, and of the core side's view of the lane reset"

[[crossing]]
scheme = "reset"
from = ["u_bist.busy"]
to = ["u_lane_reset.first", "u_lane_reset.second"]
modes = ["func"]
reason = "the BIST busy flag holds the lane side in reset through its reset synchronizer while the deskew macros are tested, as in the interface specification, section Lane BIST"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Own floorplan check, shown to fail on a planted bug
[[fault]]
patch = "tests/faults/lane_macro_orientation.patch"
command = "make lane-check"
says = "faces north (R0)"
