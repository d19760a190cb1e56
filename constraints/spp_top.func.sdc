# Group top, functional mode

# Set the mode
# scan_mode low selects core_clk and ring_clk at every clock multiplexer of the top and the tiles.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low selects functional data at every scan flop and clock gate.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the four scan phases low in functional mode.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Define clocks
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# Leave the drivers out when a timing view is written, because the view would add the clock port's driver to every arc.
if {![info exists ::env(TIMING_VIEW)] || !$::env(TIMING_VIEW)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Budget the links
# The link layer abuts the group and takes 330 ps on each side.
set link_inputs [get_ports {lnk?_valid lnk?_flit* lnk?_side* lnk?_peer_up}]
set link_outputs [get_ports {lnk?_credit* lnk?_up}]
set_input_delay {*}$core -max 330 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 330 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Budget the column channels
# The switch core takes 470 ps on each side.
set column_inputs [get_ports {col?_credit*}]
set column_outputs [get_ports {col?_valid col?_flit* col?_side* col?_up}]
set_input_delay {*}$core -max 470 $column_inputs
set_input_delay {*}$core -min 0 $column_inputs
set_output_delay {*}$core -max 470 $column_outputs
set_output_delay {*}$core -min 0 $column_outputs

# Budget the idle scan ports
set_input_delay {*}$core -max 330 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 330 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Budget the ring
# The ring master takes 2000 ps on each side.
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* ring_up}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Bound the resets
# core_rst_n and ring_rst_n are asynchronous, and each enters one synchronizer in its own domain.
# The path from each pin to its first stage is bounded to one core period and has no hold check.
# The zero input delays only mark the pins as timed.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
