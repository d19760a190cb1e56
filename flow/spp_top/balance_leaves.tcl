# Top clock leaf balance

# Delay the top's early clock leaves to the mean of its registers
# The tree builder hangs each column's load gate on an early leaf of the core tree, to make up for the
# gate's own delay, and balances the gated branches and the leaves on its own wire estimate. On the routed
# top of the taller spine the column registers under those gates and the ungated registers that share
# their leaves came out 8 to 30 ps ahead of the allocator's, and set the group's earliest clock arrival.
# Each leaf net whose registers' mean stands more than leaf_slack ahead of the top's mean gets buffers in
# front of its registers' clock pins, one at a time, while one more brings it nearer. Late leaves are left
# alone, since a buffer only adds delay.
set leaf_slack 3.0
set leaf_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

# Read the mean arrival of a set of register clock pins, each midway between early and late
proc pins_mean {pins} {
    set arrivals [lmap pin $pins {
        lassign [scene_arrival $pin $::tile_balance_slow] early late
        expr {($early + $late) / 2.0}
    }]
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# Gather the top's register clock pins by the net that drives them
set leaves [dict create]
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spp_tile"} {
        continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set target [pins_mean [concat {*}[dict values $leaves]]]
puts [format "leaf balance: %d leaves of the top's registers, mean %.1f ps" [dict size $leaves] $target]

# Insert the buffers
set lifted 0
dict for {net pins} $leaves {
    set start [pins_mean $pins]
    if {$start >= $target - $leaf_slack} {
        continue
    }
    set count 0
    while {$count < 3} {
        set before [pins_mean $pins]
        set error [expr {abs($target - $before)}]
        if {$before >= $target - $leaf_slack} {
            break
        }
        set old_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        set buffer [insert_buffer -buffer_cell [lindex $leaf_cells 0] -load_pins $pins \
                        -buffer_name leaf_balance -net_name leaf_balance]
        set best {}
        foreach cell $leaf_cells {
            replace_cell $buffer $cell
            set miss [expr {abs($target - [pins_mean $pins])}]
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $cell $miss]
            }
        }
        if {[lindex $best 1] >= $error} {
            # Take the buffer out again and join the pins to their old net
            set new_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
            foreach pin $pins {
                disconnect_pin $new_net $pin
                connect_pin $old_net $pin
            }
            delete_instance $buffer
            delete_net $new_net
            lappend touched $old_net
            break
        }
        replace_cell $buffer [lindex $best 0]
        lappend touched $old_net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
        lappend added [get_full_name $buffer]
        incr count
    }
    if {$count > 0} {
        incr lifted
    }
    puts [format "leaf balance: %-36s %4d registers %6.1f ps to %6.1f ps after %d buffers" $net \
              [llength $pins] $start [pins_mean $pins] $count]
}
puts "leaf balance: $lifted leaves delayed"
