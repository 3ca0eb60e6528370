# After global placement
source [file join [file dirname [info script]] .. common post_global_place.tcl]

# Scan output buffer
source [file join [file dirname [info script]] .. common scan_port_buffers.tcl]
