# Tile clock balance

# Delay each tile's clock pin to the top's mean arrival
# The tree builder aligns a tile's latest register with the top's registers, so on the routed top the
# tiles' registers were clocked 31 ps ahead of the top's on average, and each port budget into a tile,
# which counts from the top's mean, lost that much. Placed or globally routed estimates of the two trees
# were 15 to 45 ps off each other, so the tiles are balanced here on the extracted routes. The buffers
# go in front of the pin one at a time, until the tile's mean is within half a buffer of the top's.
source [file join [file dirname [info script]] view_insertion.tcl]
set_case_analysis 0 [get_ports scan_mode]

# Find the scenes of the two corners
# The flow's sessions hold both corners, where a pin's arrival properties mix the fast corner's early
# arrival with the slow corner's late one, so arrivals are read scene by scene. The balance is made at the
# slow corner, where setup binds, and the fast corner is reported.
set scenes [lmap scene [sta::scenes] {$scene name}]
set ::tile_balance_slow [lsearch -inline -nocase -regexp $scenes {slow|ss}]
set ::tile_balance_fast [lsearch -inline -nocase -regexp $scenes {fast|ff}]
if {$::tile_balance_slow eq "" && [llength $scenes] == 1} {
    set ::tile_balance_slow [lindex $scenes 0]
}
if {$::tile_balance_slow eq ""} {
    error "tile balance: no slow scene among $scenes"
}
set ::tile_balance_views [dict create $::tile_balance_slow $::env(TOP_TILE_VIEW)]
if {$::tile_balance_fast ne ""} {
    dict set ::tile_balance_views $::tile_balance_fast [string map {.ss.lib .ff.lib} $::env(TOP_TILE_VIEW)]
}
puts "tile balance: balanced in scene $::tile_balance_slow, reported in [dict keys $::tile_balance_views]"

# Read a pin's early and late rising arrival of core_clk in one scene
proc scene_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "(core_clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "tile balance: no arrival of core_clk at [get_full_name $pin] in scene $scene"
    }
    return [list $early $late]
}

# Find the mean arrival of the top's own registers
# Each register counts midway between its early and late arrival, as the port budgets do.
proc top_core_mean {{scene ""}} {
    if {$scene eq ""} {
        set scene $::tile_balance_slow
    }
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "spp_tile"} {
            continue
        }
        lassign [scene_arrival $pin $scene] early late
        lappend arrivals [expr {($early + $late) / 2.0}]
    }
    if {[llength $arrivals] == 0} {
        error "tile balance: core_clk reaches none of the top's registers"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Work out a tile's mean register arrival
# The tile counts as its pin plus the insertion that its view of the scene's corner gives, early and late.
proc tile_core_arrival {pin {scene ""}} {
    if {$scene eq ""} {
        set scene $::tile_balance_slow
    }
    lassign [pin_insertion [dict get $::tile_balance_views $scene] core_clk [rise_slew $pin]] early late
    lassign [scene_arrival $pin $scene] pin_early pin_late
    return [expr {($pin_early + $early + $pin_late + $late) / 2.0}]
}

proc report_tile_balance {stage} {
    dict for {scene view} $::tile_balance_views {
        set target [top_core_mean $scene]
        set offsets [lmap pin [get_pins u_tile*/core_clk] {expr {[tile_core_arrival $pin $scene] - $target}}]
        set mean [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]
        puts [format "tile balance: %s, %s, top's registers %.1f ps, tiles %+.1f ps (%+.1f to %+.1f)" $stage $scene \
                  $target $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}

# Insert the buffers
# Each buffer takes the cell, of a few sizes and threshold voltages, that brings the tile nearest the top's
# mean, and buffers are added while one more brings it nearer. A new net reads no wire until it is
# extracted again, which its short span between buffer and pin allows.
global_route -start_incremental
set added {}
set touched {}

# Balance the top's own leaves first, since the tiles follow the top's mean
source [file join [file dirname [info script]] balance_leaves.tcl]

report_tile_balance "before"
set target [top_core_mean]
set cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_R
    BUFx4_ASAP7_75t_R}
set smallest 1e9
foreach pin [lsort -dictionary [lmap pin [get_pins u_tile*/core_clk] {get_full_name $pin}]] {
    set start [tile_core_arrival [get_pins $pin]]
    set count 0
    while {$count < 6} {
        set before [tile_core_arrival [get_pins $pin]]
        set error [expr {abs($target - $before)}]
        # Try no buffer where the fastest one seen so far would overshoot by more than it gains
        if {$smallest < 1e9 && $error < $smallest / 2} {
            break
        }
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        lappend touched $net
        set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pin] \
                        -buffer_name tile_balance -net_name tile_balance]
        set best {}
        foreach cell $cells {
            replace_cell $buffer $cell
            set after [tile_core_arrival [get_pins $pin]]
            set smallest [expr {min($smallest, $after - $before)}]
            set miss [expr {abs($target - $after)}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $cell $miss]
            }
        }
        if {[lindex $best 1] >= $error} {
            # Take the buffer out again and join the pin to its old net
            set new_net [get_full_name [get_nets -of_objects [get_pins $pin]]]
            disconnect_pin $new_net [get_pins $pin]
            connect_pin $net [get_pins $pin]
            delete_instance $buffer
            delete_net $new_net
            break
        }
        replace_cell $buffer [lindex $best 0]
        set smallest [expr {min($smallest, [tile_core_arrival [get_pins $pin]] - $before)}]
        lappend touched [get_full_name [get_nets -of_objects [get_pins $pin]]]
        lappend added [get_full_name $buffer]
        incr count
    }
    puts [format "tile balance: %-16s %6.1f ps to %6.1f ps after %d buffers" $pin $start \
              [tile_core_arrival [get_pins $pin]] $count]
}
puts "tile balance: [llength $added] buffers added"
unset_case_analysis [get_ports scan_mode]

# Place and route the buffers
# The other cells are locked while the new ones are legalized, and the touched nets are routed again.
# A buffer that was tried and taken out again leaves its net without wires too.
if {[llength $touched] > 0} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "tile balance: no net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set_dont_touch [get_nets $name]
    }
    foreach name $added {
        set_dont_touch [get_cells $name]
    }
    global_route -end_incremental
    detailed_route {*}$::tile_balance_route_args
}
