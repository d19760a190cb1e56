# Group top after global placement

# Connect the supply pins of the cells that the step added
global_connect

# Free the column multiplexers
# The regions only steer global placement. Repair buffers join no group, and the placer would otherwise keep
# them and every other cell out of the regions.
set block [ord::get_db_block]
foreach name {columns_west columns_east} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        error "post global place: no region $name"
    }
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    puts "post global place: removed region $name"
}
