# Scan chains of a DEF

# Read the layout
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# List each chain's registers in order
# The reader has already found each chain's start and stop pins.
set report [open $::env(REPORT) w]
set chains [[[ord::get_db_block] getDft] getScanChains]
foreach chain $chains {
    puts $report "chain [$chain getName]"
    foreach partition [$chain getScanPartitions] {
        foreach list [$partition getScanLists] {
            foreach inst [$list getScanInsts] {
                puts $report "  [[$inst getInst] getName]"
            }
        }
    }
}
close $report
puts "scan chains: [llength $chains] chains of $::env(DEF) listed in $::env(REPORT)"
