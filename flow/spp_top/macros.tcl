# Tile placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place each tile where the floorplan puts it
foreach {name orient x y} $::env(TILE_PLACEMENT) {
    if {[$block findInst $name] eq "NULL"} {
        error "macros: no instance $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Check that every block instance is fixed where it was meant to go
set tiles 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set index [lsearch -exact $::env(TILE_PLACEMENT) $name]
    if {$index < 0} {
        error "macros: block $name has no place in the floorplan"
    }
    lassign [lrange $::env(TILE_PLACEMENT) $index+1 $index+3] orient x y
    set box [$inst getBBox]
    set found [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]]
    if {[$inst getOrient] ne $orient || abs([lindex $found 0] - $x) > 0.0005 || abs([lindex $found 1] - $y) > 0.0005} {
        error "macros: $name stands at $found [$inst getOrient], not at $x $y $orient"
    }
    $inst setPlacementStatus FIRM
    puts [format "macros: %-8s %-3s at %9.3f %9.3f" $name $orient $x $y]
    incr tiles
}
if {$tiles != [llength $::env(TILE_PLACEMENT)] / 4} {
    error "macros: placed $tiles tiles, the floorplan lists [expr {[llength $::env(TILE_PLACEMENT)] / 4}]"
}

# Hold the column multiplexers to their halves
source [file join [file dirname [info script]] column_fences.tcl]
