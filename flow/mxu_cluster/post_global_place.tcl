# After global placement: the top's scan chains, the clock-stop gates beside
# their tiles, then the supplies of the cells added so far

set here [file dirname [info script]]
source $here/scan_stitch.tcl
source $here/clock_gates.tcl

# Port and repair buffers join no supply net until the final report, and
# the placed database is checked for unconnected supply pins.
global_connect
