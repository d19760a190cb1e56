# Flat timing of the group in one mode and corner

source [file join [file dirname [info script]] flat_load.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set results [open $::env(RESULTS) w]
set report [open $::env(REPORT) w]
puts $report "Flat timing, mode $mode, corner $corner, $::env(CLOCKS) clocks"
puts $report "top $::env(TOP_NETLIST) with $::env(TOP_SPEF)"
puts $report "tile $::env(TILE_NETLIST) with $::env(TILE_SPEF) in each instance\n"

proc figure {name value} {
    set line [format "figure %s_%s_%s_ps %.1f" $name $::mode $::corner $value]
    puts $::results $line
    puts $line
}

# Sum up setup and hold
figure flat_setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
figure flat_setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
figure flat_hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
figure flat_hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# List the worst endpoints
foreach {check delay} {setup max hold min} {
    puts $report "Worst $check endpoints"
    puts $report [format "%9s  %s" slack "startpoint -> endpoint"]
    set paths [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 19] {
        puts $report [format "%9.1f  %s -> %s" [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    puts $report ""
}

# Time the request and grant paths across each tile edge
# A request leaves the tile on xb_req_*, and a grant and the output VC state enter it on xb_gnt and xb_ready.
set edge_worst [dict create]
puts $report "Request and grant paths"
puts $report [format "%-8s %-8s %-6s %9s  %s" path tile check slack "startpoint -> endpoint"]
foreach kind {request grant} {
    foreach tile $tiles {
        set pins [get_pins [expr {$kind eq "request" ? "$tile/xb_req_*" : "$tile/xb_gnt $tile/xb_ready*"}]]
        foreach {check delay} {setup max hold min} {
            set path [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
            if {[llength $path] == 0} {
                if {$mode eq "func"} {
                    error "flat: no $check path through the $kind pins of $tile"
                }
                puts $report [format "%-8s %-8s %-6s %9s" $kind $tile $check none]
                continue
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $report [format "%-8s %-8s %-6s %9.1f  %s -> %s" $kind $tile $check $slack $start $end]
            set key $kind/$check
            if {![dict exists $edge_worst $key] || $slack < [lindex [dict get $edge_worst $key] 0]} {
                dict set edge_worst $key [list $slack $tile]
            }
        }
    }
}
puts $report ""
dict for {key worst} $edge_worst {
    lassign [split $key /] kind check
    figure flat_${kind}_$check [lindex $worst 0]
}
close $report

# Show the worst paths in full
# The clock paths are expanded, because a port's budget counts from its reference register's clock path.
foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} \
        -digits 2 >> $::env(REPORT)
}
foreach kind {request grant} {
    foreach {check delay} {setup max hold min} {
        if {[dict exists $edge_worst $kind/$check]} {
            set tile [lindex [dict get $edge_worst $kind/$check] 1]
            set pins [expr {$kind eq "request" ? "$tile/xb_req_*" : "$tile/xb_gnt $tile/xb_ready*"}]
            set report [open $::env(REPORT) a]
            puts $report "\nWorst $kind $check path, through $pins"
            close $report
            report_checks -path_delay $delay -through [get_pins $pins] -format full_clock_expanded \
                -fields {slew cap input_pins} -digits 2 >> $::env(REPORT)
        }
    }
}
close $results
