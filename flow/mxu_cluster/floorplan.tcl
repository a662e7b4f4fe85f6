# Cluster floorplan: tiles, monitor keep-out and pins, after the die is made

set here [file dirname [info script]]
source $here/tiles.tcl
source $here/keepout.tcl
source $here/pins.tcl
