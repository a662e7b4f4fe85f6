# Monitor keep-out in the spine

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The process and thermal monitor sits under its own bump. A third of the
# 700 um width is 233 um, and the nearest bump column is x = 225 um
# (columns at 25 + 50k). It is centred on the spine's centre line, the bump
# row at y = 200 um.
set size 30.0
set centre_x [expr {25.0 + 50.0 * round(([$die dx] / double($dbu) / 3.0 - 25.0) / 50.0)}]
set centre_y [expr {[$die dy] / double($dbu) / 2.0}]
set x1 [expr {round(($centre_x - $size / 2.0) * $dbu)}]
set y1 [expr {round(($centre_y - $size / 2.0) * $dbu)}]
set x2 [expr {round(($centre_x + $size / 2.0) * $dbu)}]
set y2 [expr {round(($centre_y + $size / 2.0) * $dbu)}]

# No cells, and no wires or straps below M8
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows through the keep-out, and those whose rail runs along its edge, are
# cut 0.27 um short of its sides, so that no tap or rail ends up inside it.
set cut 0
set gap [expr {round(0.27 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $y1 || [$box yMin] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_bottom [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $gap - $row_left) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $west_sites $site_width
    }
    set east_start [expr {$row_left + int(ceil(($x2 + $gap - $row_left) / double($site_width))) * $site_width}]
    set east_sites [expr {($row_right - $east_start) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_start $row_bottom $orient HORIZONTAL $east_sites $site_width
    }
    incr cut
}

puts [format "keepout: monitor at (%.1f, %.1f), %.0f x %.0f um, blocked on M1 to M7, %d rows cut" \
    $centre_x $centre_y $size $size $cut]
