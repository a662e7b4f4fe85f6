# After global placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# The port buffers and the placer's repair buffers joined no supply net.
global_connect
