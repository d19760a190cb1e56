# Tile ECO on the routed database

proc log_step {text} {
    puts "eco: $text"
}

proc missing {object} {
    expr {$object eq "" || $object eq "NULL"}
}

# Read the routed tile
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
log_step "read $::env(START): [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Read the patch
source $::env(PATCH)

# Note the fill cells, then take them out
# The fill is placed again once the new cells have their places.
set fill_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "FILLER*" $master] || [string match "DECAP*" $master]} {
        if {[lsearch -exact $fill_masters $master] < 0} {
            lappend fill_masters $master
        }
    }
}
remove_fillers
log_step "fill cells removed; they will be placed again from [join $fill_masters { }]"

# Lock every cell in its place
set existing {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        lappend existing [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

# Start the incremental global route
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
global_route -start_incremental

# Create the added nets and cells
foreach name $patch_nets {
    if {![missing [$block findNet $name]]} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create $block $name
}
set touched {}
set added {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {[missing $master]} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {[missing $net]} {
            error "eco: $name.$pin names net $net_name, which the database lacks"
        }
        set iterm [$inst findITerm $pin]
        if {[missing $iterm]} {
            error "eco: $name has no pin $pin"
        }
        $iterm connect $net
        dict set touched $net_name 1
    }
    lappend added $inst
}

# Move the loads onto the new nets
foreach rewire $patch_rewire {
    lassign $rewire inst_name pin old_name new_name
    set inst [$block findInst $inst_name]
    if {[missing $inst]} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {[missing $old_net] || [$old_net getName] ne $old_name} {
        error "eco: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    dict set touched $old_name 1
    dict set touched $new_name 1
}
log_step "added [llength $added] cells and [llength $patch_nets] nets, moved [llength $patch_rewire] pins"

# Place each new cell at the centre of the cells it connects to
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[missing $net] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![$other_inst isPlaced]} {
                continue
            }
            set box [$other_inst getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $added {
    log_step "placed [$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation]"
}

# Give the existing cells back their placement status
# The legalisation above ran with them locked; this loop only restores each one's status. The sign-off's
# frozen check is what proves that no existing cell moved.
foreach item $existing {
    lassign $item inst status
    $inst setPlacementStatus $status
}

# Route the touched nets again
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {![missing $wire]} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
log_step "global route updated for [dict size $touched] nets"
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 -save_guide_updates -verbose 1

# Fill again
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $::env(OUT)
log_step "wrote $::env(OUT)"
