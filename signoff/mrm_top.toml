include = "signoff/mrm_top.limits.toml"
design = "design.json"
# four lanes and an 8 mm2 die take the decks and the timing sessions several times a block's time
patience = 3

[files]
synth = "build/mrm_top/synth.v"
odb = "build/mrm_top/final.odb"
gds = "build/mrm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrm_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mrm_top_bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "mrm_lane"
lef = "build/mrm_lane/views/mrm_lane.lef"
gds = "build/mrm_lane/final.gds"
lib = { slow = "build/mrm_lane/views/mrm_lane_slow.lib", typical = "build/mrm_lane/views/mrm_lane_typ.lib", fast = "build/mrm_lane/views/mrm_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after global placement, so the synthesized netlist has none"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "the register port's request level into clk"

[[crossing]]
scheme = "qualified"
from = ["request_we", "request_addr", "request_wdata"]
reason = "the payload is held from the request until the acknowledge and is captured once the synchronised request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "core_alive"]
reason = "the acknowledge level, and the level that the core raises at its first clk edge out of reset, into reg_clk. The handshake does not learn of a core reset from them, since they reach reg_clk two edges late; the reset clears the handshake directly (the core reset's entry below)"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "the read data is held from the access until the next request and is captured once the synchronised acknowledge is seen"

# test access port and memory test
[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "the start level from the tap into clk, taken on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["bist_done", "bist_running", "bist_refused"]
reason = "the memory test status levels into tck"

[[crossing]]
scheme = "qualified"
from = ["bist_fail"]
reason = "the fail bits are held once the run has ended and are captured when the synchronised done is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_core_reset.stage1", "u_reg_core_reset.stage2"]
modes = ["func", "bist"]
reason = "the core reset also clears the register port's handshake and its acknowledge and alive synchronisers: asserted at once, so no acknowledge from before the reset reaches the host, and released on reg_clk through a synchroniser of its own"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "each domain releases its reset through its own synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["shift"]
reason = "in test mode the synchronisers pass the reset pins straight to the registers, and the tester holds them inactive while shifting"

# the sustained run, without its idle tail
[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The kit's extra rule decks (latch-up, LBE, slits and the other maximum-set
# tables) are left out at this level, as signoff's release run does for a
# design of over 10,000 cells. Run flat over the 8 mm2 die on one thread each,
# one of them had not finished after 2 hours 35 minutes (run signoff-2); the
# five that finished found no errors. The lane's run keeps them.
[decks]
extra_rules = false
