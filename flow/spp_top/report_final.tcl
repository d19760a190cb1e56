# Final timing of the group top at one corner

# Load the routed layout with its extracted parasitics
foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# Read the constraints on the extracted clock wires
# The budgets' reference is the register nearest the mean arrival. Picked before the parasitics were read,
# it put the link inputs 8 ps better than sign-off's reading (+0.5 against -7.6 ps on one layout). The
# parasitics are read again so that the port loads that the constraints set are timed.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Sum up setup and hold
set report [open $::env(REPORT) w]
foreach {check kind} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    set failing [llength [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $worst $total $failing]
    puts [format "final %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $::env(CORNER) $check $worst $total $failing]
}
close $report

# Show the worst paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $::env(REPORT)
