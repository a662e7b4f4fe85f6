# Tiles: two rows of four facing the spine, the north row mirrored about x

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tiles in index order
# The tile index is the last number in the instance name. Tiles 0 to 3 form
# the south row and 4 to 7 the north row, west to east.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8 || [lindex $tiles 0 0] != 0 || [lindex $tiles end 0] != 7} {
    error "tiles: expected tiles 0 to 7 of mxu_tile, found [llength $tiles]"
}
set master [[lindex $tiles 0 1] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# Columns
# Four tiles and three 12 um channels (the specification's maximum) are
# centred in the 700 um width, so both end margins are equal:
# (700 - 4 x 148 - 3 x 12) / 2 = 36 um for a 148 um tile.
set channel 12.0
set margin [expr {($core_right - $core_left - 4 * $width - 3 * $channel) / 2.0}]
if {$margin < 20.0} {
    error [format "tiles: a %.3f um tile leaves %.3f um end margins" $width $margin]
}

# Rows
# The rows face a 60 um spine centred on the die's middle bump row, which
# leaves about 15 um on each side of the monitor. The margins north and
# south of the rows carry only the mesh and the south pins' wires.
set spine 60.0
set middle [expr {[[$block getDieArea] yMax] / double($dbu) / 2.0}]
set rows [list [list R0 [expr {$middle - $spine / 2.0 - $height}]] [list MX [expr {$middle + $spine / 2.0}]]]
if {[lindex $rows 0 1] < $core_bottom || [lindex $rows 1 1] + $height > $core_top} {
    error [format "tiles: two %.3f um rows and the spine do not fit the core" $height]
}

# place_macro puts the pins on their tracks and may move a tile by part of
# a track pitch. A tile that lands more than 12 um from its west neighbour
# is placed again a little further west.
set step 0.024
foreach entry $tiles {
    lassign $entry index inst
    lassign [lindex $rows [expr {$index / 4}]] orientation y
    set column [expr {$index % 4}]
    set x [expr {$core_left + $margin + $column * ($width + $channel)}]
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        if {$column == 0} break
        set west [[lindex $tiles [expr {$index - 1}] 1] getBBox]
        if {[[$inst getBBox] xMin] - [$west xMax] <= round($channel * $dbu)} break
        set x [expr {$x - $step}]
    }
}

foreach entry $tiles {
    lassign $entry index inst
    set box [$inst getBBox]
    puts [format "tiles: tile %d %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $index [$inst getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
