# Port tile after resizing

# Buffer the inputs that resizing left bare
# Repair leaves a port bare where the constraints give its outside, and sign-off wants a buffer behind
# every input that meets logic (lnk_side[0] and lnk_side[3] drove logic directly).
source [file join [file dirname [info script]] .. port_buffers.tcl]
