# Group top repair after resizing

# Buffer the nets of the mode ports
# The functional constraints hold scan_en and scan_mode by case analysis, and repair leaves such nets
# with all their loads unless told, so the scan enables of the column registers broke the slew limit.
repair_design -case_ports

# Buffer the bare inputs
source [file join [file dirname [info script]] .. flow port_buffers.tcl]
