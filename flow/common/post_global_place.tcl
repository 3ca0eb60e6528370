# After global placement
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port and repair buffers join the supplies
global_connect
