# Group top timing view

# Load one corner
# A view written with several corners loaded takes the slow clock to output at every corner.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing view
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/spp_top.$::env(CORNER).lib
write_timing_model -library_name spp_top_$::env(CORNER) -cell_name spp_top $view
puts "top views: wrote $view"
