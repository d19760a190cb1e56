# Port tile, layout flow

# Define clocks
# scan_mode and scan_en carry no case analysis here, so that one session times the functional paths,
# the chains and the test clock together and the flow repairs hold on all of them. The sign-off modes
# hold both inputs by case analysis.
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
create_clock -name scan_clk -period 4000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Separate test from function
# scan_clk reaches the registers only through the two clock multiplexers, which pass it alone while
# scan_mode is high, so it never runs together with core_clk or ring_clk.
set_clock_groups -physically_exclusive -group {core_clk ring_clk} -group scan_clk

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Bound core and ring crossings
# The two clocks are asynchronous. Every crossing passes a two-flop synchronizer or carries handshake
# data that stays stable for several cycles, so it is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Drive and load ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set scan [at_mean_arrival scan_clk]

# Budget the link
# In the group the top's port buffer and its wire take about 20 ps of the link's 330 ps before the tile's
# pin, and once the tiles were clocked with the top, flat timing of the group, then counted from a register
# at the group's mean, missed by 2.6 ps on lnk_valid. The tile is held to 355 ps here, tighter than its
# sign-off.
set link_inputs [get_ports {lnk_valid lnk_flit* lnk_side* lnk_peer_up}]
set link_outputs [get_ports {lnk_credit* lnk_up}]
set_input_delay {*}$core -max 355 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 330 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Budget the request
set request [get_ports {xb_req_valid xb_req_chan* xb_req_vc* xb_req_ivc* xb_req_head xb_req_tail}]
set_output_delay {*}$core -max 750 $request
set_output_delay {*}$core -min 0 $request

# Budget the grant and the output VC state
set allocator_outputs [get_ports {xb_gnt xb_ready*}]
set_input_delay {*}$core -max 300 $allocator_outputs
set_input_delay {*}$core -min 0 $allocator_outputs

# Budget the crossbar data
# The longest bus, from tile 3 to column 0, met the top's sign-off by 0.0 ps with the tiles clocked with
# the top, so the tile keeps 15 ps more than its sign-off's 700 ps.
set crossbar_data [get_ports {xb_flit* xb_side*}]
set_output_delay {*}$core -max 715 $crossbar_data
set_output_delay {*}$core -min 0 $crossbar_data

# Budget the core reset
set_input_delay {*}$core -max 330 [get_ports core_rst]
set_input_delay {*}$core -min 0 [get_ports core_rst]

# Budget the ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Budget the chains
set_input_delay {*}$scan -max 1500 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 1500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Budget the idle chain outputs against the core clock
# In func the top carries a chain output of tiles 3 and 7 about 450 um to the west edge, which took
# 250 ps of repeaters, and a late leaf with a weak inverter pair in the tile left 19 ps short in flat
# timing. The tile therefore gets 600 ps of the period outside, tighter than its sign-off's 330 ps.
set_output_delay {*}$core -max 600 -add_delay [get_ports scan_out*]
set_output_delay {*}$core -min 0 -add_delay [get_ports scan_out*]

# Budget the functional ports in test
# These take the test budgets on top of their functional ones, so that capture paths through the
# ports get hold repair against scan_clk as well.
set test_inputs [get_ports {lnk_valid lnk_flit* lnk_side* lnk_peer_up xb_gnt xb_ready* ring_in_valid ring_in_data* core_rst ring_rst}]
set test_outputs [get_ports {lnk_credit* lnk_up xb_req_* xb_flit* xb_side* ring_out_valid ring_out_data*}]
set_input_delay {*}$scan -max 1000 -add_delay $test_inputs
set_input_delay {*}$scan -min 0 -add_delay $test_inputs
set_output_delay {*}$scan -max 1000 -add_delay $test_outputs
set_output_delay {*}$scan -min 0 -add_delay $test_outputs

# Bound the tile number
# tile_id is tied at the top and never changes while a clock runs. Its paths are bounded to one core
# period and have no hold check. The zero input delay only marks the port as timed.
set_input_delay {*}$core 0 [get_ports tile_id*]
set_max_delay 943 -ignore_clock_latency -from [get_ports tile_id*]
set_false_path -hold -from [get_ports tile_id*]
