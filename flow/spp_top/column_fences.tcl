# Column multiplexer regions

# Keep each column's multiplexer in its own half of the spine
# Left free, the fan-in cones of all eight columns gathered with the allocator in the middle 160 um of the
# spine, at 30 to 39% cell density against 1 to 5% elsewhere in it. Every tile bus and every column output
# then ran into that area, and global routing left 533 gcell edges over capacity there. Each column's cone
# is therefore held to the half of the die on which its output registers and pins stand.
# The placer closes a region to every cell outside its group, so each region is a band 30 um tall along the
# middle of the spine, from the tiles' outer edge to the centre, and the two bands meet there. The allocator
# keeps the spine's upper and lower parts at the centre, so the buses that cross the centre in the band pass
# no allocator cells. The cones take about 610 um2 of cells a side. Regions over the spine's whole halves
# pushed the allocator into the channels between the tiles, 820 ps short at placement. With 20 um of the
# band left free on each side of the centre, the allocator filled that gap, and the final global route left
# 271 gcell edges over capacity there against 20 with the bands meeting. The regions hold for global
# placement alone, and are removed after it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round(30.0 * $micron)}]

# Find the spine between the rows of tiles
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "spp_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $tile_boxes] != 8} {
    error "column fences: [llength $tile_boxes] tiles placed, not 8"
}
set bottoms [lsort -integer -unique [lmap box $tile_boxes {lindex $box 1}]]
set spine_low [expr {[lindex $bottoms 0] + ([lindex $tile_boxes 0 3] - [lindex $tile_boxes 0 1])}]
set spine_high [lindex $bottoms end]
set west_edge [tcl::mathfunc::min {*}[lmap box $tile_boxes {lindex $box 0}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $tile_boxes {lindex $box 2}]]
if {[llength $bottoms] != 2 || $spine_high <= $spine_low} {
    error "column fences: no spine between two rows of tiles"
}

# Walk back from each column's data registers to the tiles and other registers
proc column_cone {block column} {
    set cone [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match "u_col${column}.flit_inverted*" [$inst getName]] ||
            [string match "u_col${column}.side_inverted*" [$inst getName]]} {
            lappend pending [$inst findITerm D]
        }
    }
    if {[llength $pending] != 272} {
        error "column fences: [llength $pending] data registers in column $column, not 272"
    }
    while {[llength $pending] > 0} {
        set iterm [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $cone $inst]} {
                continue
            }
            dict set cone $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
    return [dict keys $cone]
}

# Sort the cone cells by the half that they serve
set members [dict create]
for {set column 0} {$column < 8} {incr column} {
    set side [expr {$column < 4 ? "west" : "east"}]
    set cells [column_cone $block $column]
    puts "column fences: column $column has [llength $cells] cells in its fan-in cone"
    foreach inst $cells {
        dict lappend members $inst $side
    }
}

# Fence the cells that serve one half only
# A cell that both halves share, such as a clock or select driver, stays free.
foreach side {west east} {
    set region [odb::dbRegion_create $block columns_$side]
    $region setRegionType INCLUSIVE
    set band_low [expr {($spine_low + $spine_high - $band) / 2}]
    set band_high [expr {$band_low + $band}]
    if {$side eq "west"} {
        odb::dbBox_create $region $west_edge $band_low $centre $band_high
    } else {
        odb::dbBox_create $region $centre $band_low $east_edge $band_high
    }
    set group [odb::dbGroup_create $region columns_$side]
    set count 0
    dict for {inst sides} $members {
        if {[lsort -unique $sides] eq $side} {
            $group addInst $inst
            incr count
        }
    }
    puts "column fences: $count cells held to the $side half"
}
set shared [llength [lmap {inst sides} $members {expr {[llength [lsort -unique $sides]] > 1 ? 1 : [continue]}}]]
puts "column fences: $shared cells serve both halves and stay free"
