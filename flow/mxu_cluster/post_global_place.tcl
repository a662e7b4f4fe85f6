# After global placement: the top's scan chains, then the supplies of the
# cells added so far

source [file join [file dirname [info script]] scan_stitch.tcl]

# Port and repair buffers join no supply net until the final report, and
# the placed database is checked for unconnected supply pins.
global_connect
