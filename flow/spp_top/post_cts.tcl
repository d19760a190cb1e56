# Repair after the clock trees

# Balance the scan phases while their clocks are defined
source [file join [file dirname [info script]] balance_scan.tcl]

# Route the tiles' clock nets at the default spacing
# The tree's rule of double spacing on the nets into the tiles' clock pins left a gcell edge over capacity
# below tile 3's clock pins, where a core clock leaf to tiles 3 and 7 and its scan clock meet the pins.
set cleared 0
foreach pin [get_pins {u_tile*/core_clk u_tile*/ring_clk u_tile*/scan_clk}] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "tile clocks: default spacing on $cleared nets into the tiles' clock pins"

# Drop the tree builder's scan clocks and read the constraints again
# Port budgets count from the mean clock arrival, which the constraints take from the built trees.
# The constraints pick the register nearest the mean as each budget's reference, so the clock wires get
# their parasitics first. Later stages keep this reference from the constraints that the flow writes.
delete_clock [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at the slow and fast corners
repair_timing_helper

# Legalize
detailed_placement
global_connect
check_placement -verbose
