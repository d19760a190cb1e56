# Neston-SPP group top: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "col*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_up"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_flits_per_port_cycle"
min = 1.0

[[goal]]
figure = "group_raw_tbps"
value = "bench_flits_per_port_cycle * 8 * 256 / period_ns / 1000"
min = 2.17

[[goal]]
figure = "bench_head_latency_cycles"
max = 8

# Outline at RTL freeze: eight tiles at 52% utilization, 10 um channels, the planned spine and margins
[[goal]]
figure = "die_area_um2"
max = 158000
