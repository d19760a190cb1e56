# Group top: modes, port budgets and crossings, shared by release 1.2 and the release 1.3 ECO

[[mode]]
name = "func"
sdc = ["constraints/spp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spp_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spp_top.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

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
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_ring_reset.u_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_ring_reset.u_sync.first_stage"]
modes = ["capture"]
reason = "asynchronous reset inputs, each into its two-flop synchronizer, which runs on scan_clk0 in test"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst[17]"]
reason = "the core domain's reset state, passed to the top's ring node for GROUP_STATUS through a two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "three chains of each tile begin on ring-domain registers, and scan_in is loaded only while shifting, when every register of the tile runs on its scan phase"

[[crossing]]
scheme = "other"
from = ["u_tile*.scan_out"]
to = ["scan_out"]
modes = ["func"]
reason = "chains that end on ring-domain registers of the tiles, and scan_out is read only while shifting, when every register runs on its scan phase"

[[crossing]]
scheme = "other"
from = ["u_ring_reset.rst[7]"]
to = ["scan_out"]
modes = ["func"]
reason = "the top's own chains are stitched by place, and in the release layout chain 67 ends on a copy of the ring domain's reset register; scan_out is read only while shifting, when every register runs on its scan phase"
