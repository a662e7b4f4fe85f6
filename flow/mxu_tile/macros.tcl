# Four weight banks in a row along the bottom edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
    error "macros: expected 4 banks of fakeram_256x128, found [llength $banks]"
}
set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]

# Orientation
# All macro pins sit on the left edge, read data in the lower 37 um, write
# data above it and address and controls at the top. Flipped about x (MX),
# the read data comes out at the top of the macro, next to the rotation
# register in the band toward the spine, and the address pins face the
# bottom edge. The left bank of each pair is turned by 180 degrees instead,
# which puts its pins on its right edge, so that each pair shares one pin
# channel and the backs of the outer banks lie on the tile's side edges.
#
# Pin channel
# A channel serves 2 x 139 inputs, which need about five hold buffers each
# (1,390 BUFx2, about 100 um2), and 534 pins that leave M4 for M5. 10.8 um
# (200 sites) holds that beside the 2.16 um row halo on each macro.
set channel 10.8
set places [list \
    [list [lindex $banks 0] R180 $core_left] \
    [list [lindex $banks 1] MX [expr {$core_left + $width + $channel}]] \
    [list [lindex $banks 2] R180 [expr {$core_right - 2 * $width - $channel}]] \
    [list [lindex $banks 3] MX [expr {$core_right - $width}]]]

foreach place $places {
    lassign $place name orientation x
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation $orientation
}

# Channels stay free of logic during global placement, so that the hold
# buffers added after the tree land beside the pins. The blockage is soft,
# so the legalizer and repair may still use it.
foreach pair {{0 1} {2 3}} {
    set west [[$block findInst [lindex $banks [lindex $pair 0]]] getBBox]
    set east [[$block findInst [lindex $banks [lindex $pair 1]]] getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
    $blockage setSoft
}

foreach name $banks {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts [format "macros: %s %s at (%.3f, %.3f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
