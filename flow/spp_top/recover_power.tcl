# Threshold voltage recovery

# Give back SLVT cells on paths with slack
# The repairs take SLVT cells freely, and SLVT may make up at most 35% of the top's cells. The flow's
# own recovery (repair_timing -recover_power 100 -match_cell_footprint) changed no cell here, since the
# three flavours of a cell have different footprints in the libraries. This recovery swaps a cell to
# the same cell in LVT, or in RVT where the slack allows, one cell at a time, reading the slack through
# the cell's outputs before and after each swap, and takes the swap back if that slack falls under the
# floor. The flavours share their layout, so the routes stay valid.
#
# Left alone: flops and clock gates (a swap would change their setup time, which the slack through the
# outputs does not show), cells on a clock network, and cells marked dont_touch. The other cells only
# lie on data paths, so a slower cell can only add hold slack.
proc spp_recover_vt {floor rvt_floor} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
            continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base] || [$inst isDoNotTouch]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$pins eq ""} {
            continue
        }
        set clocked 0
        foreach pin $pins {
            if {[llength [get_property $pin clocks]] > 0} {
                set clocked 1
            }
        }
        if {$clocked} {
            continue
        }
        lappend candidates [list [$inst getName] $base $pins [spp_vt_slack $pins]]
    }

    # Work from the cell with the most slack down, so that the tightest paths keep their fast cells
    set swapped_l 0
    set swapped_r 0
    set kept 0
    foreach candidate [lsort -real -decreasing -index 3 $candidates] {
        lassign $candidate name base pins
        if {[spp_vt_slack $pins] < $floor} {
            incr kept
            continue
        }
        set done 0
        foreach {flavour least} [list R $rvt_floor L $floor] {
            if {[$db findMaster ${base}_ASAP7_75t_$flavour] eq "NULL" || [get_lib_cells -quiet */${base}_ASAP7_75t_$flavour] eq ""} {
                continue
            }
            replace_cell $name ${base}_ASAP7_75t_$flavour
            if {[spp_vt_slack $pins] >= $least} {
                if {$flavour eq "R"} { incr swapped_r } else { incr swapped_l }
                set done 1
                break
            }
            replace_cell $name ${base}_ASAP7_75t_SL
        }
        if {!$done} {
            incr kept
        }
    }
    puts [format "threshold recovery: %d SLVT cells looked at, %d to RVT, %d to LVT, %d kept (floor %.1f ps, RVT floor %.1f ps)" \
        [llength $candidates] $swapped_r $swapped_l $kept $floor $rvt_floor]
}

# Worst setup slack through a cell's outputs, in ps; an unconstrained output counts as ample slack
proc spp_vt_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

