# Group top after the setup repair of placement

# Buffer the inputs that the repair left bare
# The repair takes out repeaters behind input ports that the pass after resizing had taken for port
# buffers, which left col1_credit[0] and col1_credit[2] driving logic directly.
source [file join [file dirname [info script]] .. port_buffers.tcl]
detailed_placement
