# Scan chain stitch

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Collect scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chain_count} {
    error "scan: [llength $flops] scan flops for $chain_count chains"
}

# Find each flop's clock gate and clock root
# The gate is the cell or port that drives the flop's clock pin before the clock tree is built. The root is
# found by walking up from there through clock gates, buffers and inverters, and is the clock multiplexer
# or the port that the flop's domain starts from.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            return [$driver getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
    }
    return ""
}
proc clock_gate_of {flop} {
    set driver [clock_driver [$flop findITerm CLK]]
    if {$driver eq ""} {
        error "scan: no clock reaches [$flop getName]"
    }
    if {[string match port:* $driver]} {
        return $driver
    }
    return [$driver getName]
}
proc clock_root_of {flop} {
    set driver [clock_driver [$flop findITerm CLK]]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$driver eq ""} {
            error "scan: the clock of [$flop getName] has no root"
        }
        if {[string match port:* $driver]} {
            return $driver
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set driver [clock_driver [$driver findITerm CLK]]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set driver [clock_driver $input]
        } else {
            return [$driver getName]
        }
    }
    error "scan: the clock of [$flop getName] has no root within 32 cells"
}

# Stitch mode, described under Stitch order below
set stitch place
if {[info exists ::env(SCAN_STITCH)]} {
    set stitch $::env(SCAN_STITCH)
}
if {$stitch ni {place gate}} {
    error "scan: SCAN_STITCH is $stitch, not place or gate"
}

# Find the flop that a flop feeds alone
# A flop whose output reaches only the data pin of one other flop, through inverters and buffers alone,
# is a synchronizer stage or a shift register stage. The chain keeps that flop next, so no chain ends on
# a synchronizer's first stage and the first stage feeds nothing but the second. A synchronizer's stages
# share one clock gate.
proc sole_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        if {![regexp {^(INV|BUF)} $master]} {
            return ""
        }
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set successor {}
set followed {}
foreach flop $flops {
    set next [sole_successor $flop]
    # Ordered by clock gate, a pair is kept together only under one gate, as a synchronizer's stages are
    if {$next ne "" && $stitch eq "gate" && [clock_gate_of $next] ne [clock_gate_of $flop]} {
        set next ""
    }
    if {$next ne ""} {
        dict set successor [$flop getName] $next
        dict set followed [$next getName] 1
    }
}

# Join such flops into segments that stay whole
set segments {}
set taken {}
foreach flop $flops {
    if {[dict exists $followed [$flop getName]]} {
        continue
    }
    set segment [list $flop]
    dict set taken [$flop getName] 1
    while {[dict exists $successor [[lindex $segment end] getName]]} {
        set next [dict get $successor [[lindex $segment end] getName]]
        if {[dict exists $taken [$next getName]]} {
            break
        }
        lappend segment $next
        dict set taken [$next getName] 1
    }
    set location [[lindex $segment 0] getLocation]
    lappend segments [list [expr {[lindex $location 0] / double($micron)}] \
                          [expr {[lindex $location 1] / double($micron)}] $segment]
}

# Take closed loops of flops as segments too
foreach flop $flops {
    if {![dict exists $taken [$flop getName]]} {
        set location [$flop getLocation]
        lappend segments [list [expr {[lindex $location 0] / double($micron)}] \
                              [expr {[lindex $location 1] / double($micron)}] [list $flop]]
        dict set taken [$flop getName] 1
    }
}
puts "scan: [llength $flops] flops in [llength $segments] segments, [dict size $successor] kept together"

# Stitch order
# SCAN_STITCH = place: cut the core into strips of equal flop count from west to east, and order each
# strip up its west half and down its east half, so that both ends of a chain lie at the south edge.
# SCAN_STITCH = gate: order the flops by clock gate first and then by place. Each gate's flops form one
# run, visited from the flop nearest to where the last run ended, each next flop being the nearest one
# left; the next gate is the one with a flop nearest to where the run ended. The whole order is then cut
# into chains of equal flop count, so that a chain crosses from one gate's leaf to another's only between
# runs, and a scan shift hop across two gates needs hold repair only there.
set total [llength $flops]

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

if {$stitch eq "place"} {
    set segments [lsort -real -index 0 $segments]
    set strips {}
    set strip {}
    set counted 0
    set index 1
    foreach segment $segments {
        lappend strip $segment
        incr counted [llength [lindex $segment 2]]
        if {$index < $chain_count && $counted >= $index * $total / double($chain_count)} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip
    if {[llength $strips] != $chain_count} {
        error "scan: cut [llength $strips] strips for $chain_count chains"
    }

    # Order each strip up its west half and down its east half
    proc strip_order {strip} {
        set middle [lindex [lsort -real [lmap segment $strip {lindex $segment 0}]] [expr {[llength $strip] / 2}]]
        set west {}
        set east {}
        foreach segment $strip {
            if {[lindex $segment 0] < $middle} {
                lappend west $segment
            } else {
                lappend east $segment
            }
        }
        return [concat [lsort -real -index 1 $west] [lsort -real -decreasing -index 1 $east]]
    }
    set chains [lmap strip $strips {strip_order $strip}]
} else {
    # Gather the segments of each clock gate
    set runs [dict create]
    foreach segment $segments {
        dict lappend runs [clock_gate_of [lindex $segment 2 0]] $segment
    }
    puts "scan: [dict size $runs] clock gates"

    # Walk the gates from the south-west corner of the core
    set core [$block getCoreArea]
    set here [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}]]
    set order {}
    while {[dict size $runs] > 0} {
        set best ""
        set best_distance 1e30
        dict for {gate members} $runs {
            foreach segment $members {
                set d [distance $here $segment]
                if {$d < $best_distance || ($d == $best_distance && $gate < $best)} {
                    set best $gate
                    set best_distance $d
                }
            }
        }
        set left [dict get $runs $best]
        dict unset runs $best
        while {[llength $left] > 0} {
            set nearest 0
            set nearest_distance 1e30
            set index 0
            foreach segment $left {
                set d [distance $here $segment]
                if {$d < $nearest_distance} {
                    set nearest $index
                    set nearest_distance $d
                }
                incr index
            }
            set segment [lindex $left $nearest]
            set left [lreplace $left $nearest $nearest]
            lappend order $segment
            set last [lindex $segment 2 end]
            set location [$last getLocation]
            set here [list [expr {[lindex $location 0] / double($micron)}] \
                          [expr {[lindex $location 1] / double($micron)}]]
        }
    }

    # Cut the order into chains of equal flop count
    set chains {}
    set chain {}
    set counted 0
    set index 1
    foreach segment $order {
        lappend chain $segment
        incr counted [llength [lindex $segment 2]]
        if {$index < $chain_count && $counted >= $index * $total / double($chain_count)} {
            lappend chains $chain
            set chain {}
            incr index
        }
    }
    lappend chains $chain
    if {[llength $chains] != $chain_count} {
        error "scan: cut [llength $chains] chains for $chain_count"
    }
}

# Begin and end each chain in the scan ports' own domain
# With SCAN_END_ROOT set, a chain whose first or last segment is clocked from another root takes the
# nearest segment of that root to its end instead, so that no chain begins or ends on a register of
# another domain, and scan_in and scan_out meet no clock domain crossing.
if {[info exists ::env(SCAN_END_ROOT)] && $::env(SCAN_END_ROOT) ne ""} {
    set end_root $::env(SCAN_END_ROOT)
    set fixed {}
    set chain_index 0
    foreach chain $chains {
        # A segment begins on its first flop and ends on its last
        set heads [lmap segment $chain {clock_root_of [lindex $segment 2 0]}]
        set tails [lmap segment $chain {clock_root_of [lindex $segment 2 end]}]
        if {[lindex $heads 0] ne $end_root} {
            set found [lsearch -exact [lrange $heads 1 end] $end_root]
            if {$found < 0} {
                error "scan: chain $chain_index holds no segment that begins on a register clocked from $end_root"
            }
            incr found
            set segment [lindex $chain $found]
            set chain [linsert [lreplace $chain $found $found] 0 $segment]
            set tails [linsert [lreplace $tails $found $found] 0 [lindex $tails $found]]
            puts "scan: chain $chain_index now begins on [[lindex $segment 2 0] getName]"
        }
        if {[lindex $tails end] ne $end_root} {
            set found -1
            for {set k [expr {[llength $chain] - 2}]} {$k >= 1} {incr k -1} {
                if {[lindex $tails $k] eq $end_root} {
                    set found $k
                    break
                }
            }
            if {$found < 0} {
                error "scan: chain $chain_index holds no segment that ends on a register clocked from $end_root"
            }
            set segment [lindex $chain $found]
            set chain [lreplace $chain $found $found]
            lappend chain $segment
            puts "scan: chain $chain_index now ends on [[lindex $segment 2 end] getName]"
        }
        foreach flop [list [lindex $chain 0 2 0] [lindex $chain end 2 end]] {
            if {[clock_root_of $flop] ne $end_root} {
                error "scan: chain $chain_index begins or ends on [$flop getName], clocked from [clock_root_of $flop]"
            }
        }
        lappend fixed $chain
        incr chain_index
    }
    set chains $fixed
}

# Count the scan shift hops between two clock gates
set crossings 0
foreach chain $chains {
    set previous ""
    foreach segment $chain {
        foreach flop [lindex $segment 2] {
            set gate [clock_gate_of $flop]
            if {$previous ne "" && $gate ne $previous} {
                incr crossings
            }
            set previous $gate
        }
    }
}
puts "scan: $crossings hops between two clock gates in the [expr {$total - $chain_count}] hops of the chains"

# Connect the chains
# A level with hardened blocks keeps its own chains after theirs, from port SCAN_CHAIN_FIRST on.
set first_port 0
if {[info exists ::env(SCAN_CHAIN_FIRST)]} {
    set first_port $::env(SCAN_CHAIN_FIRST)
}
set ties {}
set definition [open $::env(SCAN_CHAIN_FILE) w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach segment [lindex $chains $chain] {
        lappend order {*}[lindex $segment 2]
    }
    set port [expr {$first_port + $chain}]

    # Start at scan_in
    set input [$block findBTerm "scan_in\[$port\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }

    # End at scan_out, and drop the constant that held it
    set output [$block findBTerm "scan_out\[$port\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
        $output disconnect
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            }
        }
    }
    $output connect $net

    puts $definition "chain $chain scan_in\[$port\] scan_out\[$port\] [llength $order]"
    foreach flop $order {
        puts $definition "  [$flop getName]"
    }
    puts "scan: chain $chain holds [llength $order] flops"
}
close $definition

# Remove tie cells that drive nothing now
foreach tie [lsort -unique $ties] {
    set used 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            } else {
                odb::dbNet_destroy $net
            }
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}
