# Spine supply vias

# Thin the rail vias under the spine's M5 straps
# Each M5 strap drops a via stack onto every rail of its net, and the stacks' M2 and M4 pads took 6 to 9 of
# the 26 horizontal tracks of each gcell edge along the strap. Every strap column was then the narrowest cut
# of the spine, and the global router's edges over capacity all stood in strap columns. Each rail in the
# middle of the spine keeps the upper vias (M3 to M5) of one strap of its net in SPINE_VIA_EVERY, staggered
# from rail to rail.
# With the M2 to M3 vias thinned as well, a rail carried its current up to 10.8 um to a stack, and the top
# dropped 3.6% at 1.25 times the peak against its share of 1.9%. Every rail therefore keeps its M2 to M3 via
# under every strap, and an M3 strap down each strap column joins the rails to the column's remaining
# stacks. A rail's current then runs at most 2.7 um along the rail to a column, and the M3 straps take no
# horizontal track.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $micron)}]
set strap_pitch [expr {round(5.4 * $micron)}]
set every $::env(SPINE_VIA_EVERY)
# Rows beside the tiles keep every via, since the tiles' halos cut their rails into short pieces.
set edge_rows [expr {5 * $row_height}]
# The straps near the rails' ends keep every via, since an end is fed from one side only.
set end_straps 2

# Find the spine between the rows of tiles
set bottoms {}
set tops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bottoms [$box yMin]
        lappend tops [$box yMax]
    }
}
set spine_low [tcl::mathfunc::min {*}[lmap y $tops {expr {$y < ([$core yMin] + [$core yMax]) / 2 ? $y : 1e12}}]]
set spine_high [tcl::mathfunc::max {*}[lmap y $bottoms {expr {$y > ([$core yMin] + [$core yMax]) / 2 ? $y : -1}}]]
if {$spine_high <= $spine_low} {
    error "spine vias: no spine between the rows of tiles"
}

# Remove the upper vias of the thinned stacks on each rail
# Every strap column in the thinned band gets an M3 strap over its rail vias.
set removed 0
set kept 0
set m3 [[$block getTech] findLayer M3]
set columns {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            # Take the vias from M3 to M5 and the M4 patches between them
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer ni {M3 M4}} {
                    continue
                }
            }
            if {$layer ni {M2 M3 M4}} {
                continue
            }
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$y <= $spine_low + $edge_rows || $y >= $spine_high - $edge_rows} {
                continue
            }
            if {$x < [$core xMin] + $end_straps * $strap_pitch || $x > [$core xMax] - $end_straps * $strap_pitch} {
                continue
            }
            set rail [expr {round(double($y - [$core yMin]) / $row_height)}]
            set strap [expr {($x - [$core xMin]) / $strap_pitch}]
            if {$layer eq "M3" && ![$sbox isVia]} {
                dict set columns [list $net_name $x] [list $swire [$sbox xMin] [$sbox xMax]]
            }
            if {$layer eq "M2" || ($layer eq "M3" && ![$sbox isVia])} {
                continue
            }
            if {($strap + $rail / 2) % $every != 0} {
                odb::dbSBox_destroy $sbox
                incr removed
            } else {
                incr kept
            }
        }
    }
}

# Run an M3 strap down each strap column of the band
# It spans the band's rails, from the first rail via to the last, over the M3 patches of the column.
set low [expr {$spine_low + $edge_rows}]
set high [expr {$spine_high - $edge_rows}]
set straps 0
dict for {key column} $columns {
    lassign $column swire x_min x_max
    set first [expr {$low + $row_height - ($low - [$core yMin]) % $row_height}]
    set last [expr {$high - ($high - [$core yMin]) % $row_height}]
    odb::dbSBox_create $swire $m3 $x_min [expr {$first - 17}] $x_max [expr {$last + 17}] STRIPE
    incr straps
}
puts "spine vias: removed $removed and kept $kept upper rail vias between y [expr {$spine_low / double($micron)}] and [expr {$spine_high / double($micron)}] um, $straps M3 straps"
if {$removed == 0 || $kept == 0 || $straps == 0} {
    error "spine vias: found no rail vias to thin in the spine"
}
