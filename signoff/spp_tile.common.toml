# Port tile: modes, port budgets and crossings

[[mode]]
name = "func"
sdc = ["constraints/spp_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spp_tile.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spp_tile.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "xb_req_*"
modes = ["func"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "xb_gnt"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "xb_ready*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "xb_flit*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "xb_side*"
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "core_rst"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_reg_agent.ack", "u_reg_agent.core_ready", "u_ring_node.u_core_sync.q"]
reason = "four-phase handshake between the ring node and the register agent, and the core domain's ready state with its echo, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.ring_ready"]
reason = "the ring domain's reset state, passed to the register agent through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.header", "u_ring_node.request_data"]
to = ["u_reg_agent.access_write", "u_reg_agent.access_address", "u_reg_agent.access_data"]
reason = "the node holds the request word stable from before it raises request until the acknowledge returns, and the agent loads it only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_reg_agent.answer_data", "u_reg_agent.answer_unknown"]
to = ["u_ring_node.request_data", "u_ring_node.status"]
reason = "the agent holds the answer stable until the next access, and the node loads it only when the synchronized acknowledge is high"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tile_id is tied at the top of the group and never changes while a clock runs"

# No chain begins or ends on a register outside the core clock's domain (the stitch's rule, Plan, Scan stitch),
# so scan_in and scan_out meet no clock domain crossing and need no entry here.
