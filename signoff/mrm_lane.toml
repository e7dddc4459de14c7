include = "signoff/mrm_lane.limits.toml"
design = "designs/mrm_lane.json"

[files]
synth = "build/mrm_lane/synth.v"
odb = "build/mrm_lane/final.odb"
gds = "build/mrm_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrm_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrm_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mrm_lane_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# each lane port is one register-to-register hop with the top, which takes 5.0 ns of the period
# and drives or loads the pin with a repeater and about 100 um of its route
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement, so the synthesized netlist has none"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the lane releases its reset through its own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the synchroniser passes rst_n straight to the registers, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "static"
from = ["lane_id"]
reason = "a strap that the top ties to the lane's index"

# the sustained run, without its idle tail
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
