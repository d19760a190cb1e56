# Group top: modes, port budgets and crossings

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

# No chain begins or ends on a register outside the core clock's domain (the stitch's rule, Plan, Scan stitch),
# so scan_in and scan_out meet no clock domain crossing and need no entry here.
