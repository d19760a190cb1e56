# Input port buffers

# Buffer the inputs that reach logic directly
# Repair leaves a port bare where the constraints give its outside, and the top's own scan inputs are
# joined to their chains after the ports were buffered. Every switching input needs a buffer, an
# inverter or a delay cell ahead of its logic.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *clk* [$bterm getName]]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        incr port_buffers
        puts "port buffers: [$bterm getName]"
    }
}
puts "port buffers: $port_buffers added"

# Connect the supplies of new cells
source [file join [file dirname [info script]] connect_supplies.tcl]
