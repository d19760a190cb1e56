# Group top routed timing repair

# Repair setup and hold of the functional mode on the extracted routes
# The margins cover the gap between the router's extraction and sign-off's, and the fill cells to come.
# Sign-off read the diagonal crossbar bus from tile 4 to column 7 11.4 ps worse than this repair's
# extraction (-3.1 ps against +8.3 ps) on the first routed top of the taller spine, so setup takes 14 ps.
# The repair stopped 4.8 ps short on the allocator's ready registers (RSZ-9933), at the area price per
# period that the tree's repair set, and counted the ends that missed most as met (RCX-0998), a setting
# that the file keeps from the tree's repair. Here the price is raised, every end is worked on, and a
# narrow miss may use every gain.
set extraction [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Give back SLVT cells on the extracted routes first, so that the repair sees the slower cells
# Timing reads the extraction only from a SPEF file.
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/5_2_route_recovery.spef
read_spef $::env(RESULTS_DIR)/5_2_route_recovery.spef

# Balance the tiles' clock pins on the extracted routes
# The new buffers are routed with the step's own detailed route settings.
set ::tile_balance_route_args $::all_args
source [file join [file dirname [info script]] .. flow spp_top balance_tiles.tcl]

# Read the constraints again on the new extraction
# Each port budget's reference is the register nearest the mean, picked on the extracted clock wires as
# sign-off picks it.
extract_parasitics {*}$extraction
write_spef $::env(RESULTS_DIR)/5_2_route_recovery.spef
read_spef $::env(RESULTS_DIR)/5_2_route_recovery.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_route_recovery.spef
report_tile_balance "extracted again"
source [file join [file dirname [info script]] .. flow spp_top recover_power.tcl]
spp_recover_vt 20 50
# Hold is held to the test modes' margin here, where the repair watches functional setup: left to the
# repair in capture below, 1,114 hold buffers went onto the request paths and setup fell from -15.7 ps
# to -25.2 ps.
# High effort adds rounds to the setup repair and may write the request cones anew from nets nearby. The
# session's effort is not kept in the database, so it is set here as well as in the aim.
set_effort high
set_opt_config -area_per_period 30 -close_reachable 0
repair_routed_timing -setup_margin 14 -hold_margin 15 -all_gains -extract_args $extraction -design_args {-case_ports}

# Repair hold in test
# The flow times the functional mode alone. In test the top's core and ring trees both run on scan phase 0
# through their clock multiplexers, so the chains and crossings between them get hold checks. The capture
# constraints time the scan inputs of the flops as well as their data, and serve both test modes here.
# Sign-off read the test paths about 10 ps worse at FF than this repair, hence the wider margin.
set_mode capture
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(TOP_SDC)] spp_top.capture.sdc]
set_propagated_clock [all_clocks]
repair_routed_timing -hold_margin 15 -extract_args $extraction -design_args {-case_ports}

# Repair the slew of the mode port nets
# Under case analysis scan_en and scan_mode carry no edges, so the repairs above read no slew on their
# trees, while sign-off still holds those nets to the slew limit. A 237 um net of the scan enable was
# left on a BUFx2 at 475 ps.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_routed_timing -skip_hold -extract_args $extraction -design_args {-case_ports}

# Repair functional timing once more
# The hold repair in capture reroutes nets that functional setup had closed. In one run the functional
# repair above ended at +7.6 ps by its extraction, and after the repairs in test a request wire of 7 um
# between its ends ran 91 um and its path missed setup by 17.2 ps. The functional constraints are read
# again into a mode of their own, with a scene at each corner, and the last repair watches them.
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 14 -hold_margin 15 -all_gains -extract_args $extraction -design_args {-case_ports}
