# Flat group at one corner

foreach library $::env(LIBERTY) {
    read_liberty $library
}

# Link the top with the tile's own netlist in every instance
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design spp_top
set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == spp_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
    error "flat: [llength $tiles] tile instances linked, not 8"
}

# Read the parasitics of the top and of each tile
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}

# Read the mode's constraints
# The constraints take the port budgets from the mean clock arrival, which needs the parasitics first.
# Reading the top's parasitics again afterwards times the port loads that the constraints set.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# List the port delays that count from a reference pin
proc referenced_delays {} {
    set channel [file tempfile written .sdc]
    close $channel
    write_sdc $written
    set delays [dict create]
    set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\](?: -(min|max))? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set stream [open $written]
    while {[gets $stream line] >= 0} {
        if {[string first -reference_pin $line] < 0} {
            continue
        }
        if {![regexp $pattern $line -> direction value clock side reference port]} {
            close $stream
            file delete $written
            error "flat: unparsed port delay: $line"
        }
        if {[dict exists $delays $port] && [dict get $delays $port clock] ne $clock} {
            close $stream
            file delete $written
            error "flat: $port has delays on [dict get $delays $port clock] and $clock"
        }
        dict set delays $port direction $direction
        dict set delays $port clock $clock
        dict set delays $port reference $reference
        foreach bound [expr {$side eq "" ? {min max} : $side}] {
            dict set delays $port $bound $value
        }
    }
    close $stream
    file delete $written
    return $delays
}

# Budget the top's own ports from the top's registers
# The constraints take each port budget from the register nearest the mean clock arrival. Flat, that mean
# also counts the tiles' registers, which the top's sign-off reads as macros, and in test it moved the
# column channels' outside clock onto a register of tile 4. Every port whose paths reach a register
# therefore counts from the top's register nearest the mean of the top's own registers, as in the top's
# sign-off. The link ports, whose paths end in the tiles, once counted from the group's mean, which moves
# with the tiles and hid a tile clocked apart from the top.
proc in_tile {name} {
    expr {[regexp {^([^/]+)/} $name -> head] && $head in $::tiles}
}
if {$propagated} {
    set own_reference [dict create]
    foreach clock [all_clocks] {
        set ranked {}
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set full [get_full_name $pin]
            if {[in_tile $full]} {
                continue
            }
            set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
            if {1 in [lmap output $outputs {sta::is_clock $output}]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "flat: no arrival of [get_name $clock] at $full"
            }
            lappend arrivals [expr {($early + $late) / 2.0}]
            lappend ranked [list [lindex $arrivals end] $full]
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set ranked [lmap entry $ranked {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        dict set own_reference [get_name $clock] $nearest
        puts [format "flat: %s reaches %d of the top's registers, mean %.1f ps, nearest %s" \
                  [get_name $clock] [llength $arrivals] $mean $nearest]
    }

    # Find the ports that count from another register
    # Every delay is set only once all ports are sorted, because each change of a constraint makes the next
    # walk time the design again.
    set moved [dict create]
    dict for {port delay} [referenced_delays] {
        set clock [dict get $delay clock]
        if {[dict exists $own_reference $clock] && [dict get $delay reference] ne [dict get $own_reference $clock]} {
            dict set moved $port $delay
        }
    }

    # Count the moved ports from the top's register
    dict for {port delay} $moved {
        set clock [dict get $delay clock]
        foreach side {min max} {
            if {[dict exists $delay $side]} {
                set_[dict get $delay direction]_delay [dict get $delay $side] -clock [get_clocks $clock] -$side \
                    -reference_pin [get_pins [dict get $own_reference $clock]] [get_ports $port]
            }
        }
    }

    # Check that every moved port now counts from the top's register
    set delays [referenced_delays]
    dict for {port delay} $moved {
        if {[dict get $delays $port reference] ne [dict get $own_reference [dict get $delay clock]]} {
            error "flat: $port still counts from [dict get $delays $port reference]"
        }
    }
    puts "flat: [dict size $moved] ports of the top moved to the top's registers"
}
read_spef $::env(TOP_SPEF)

# Count drivers that have loads but no parasitics
# A driver without loads (an open adder output, a spare tie) needs none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated drivers} $line -> partial]} {
        set section [expr {$partial eq "" ? "full" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section ne "full" || $name eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]
    if {[llength $loads] > 0} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    error "flat: [llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}
puts "flat: spp_top with [llength $tiles] tiles, $::env(CLOCKS) clocks, [file tail $::env(SDC)]"
puts "flat: every driver with loads has parasitics"
