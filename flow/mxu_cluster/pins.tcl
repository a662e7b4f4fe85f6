# Cluster pins by edge
# Streams enter and leave at the ends of the spine. Everything on the south
# edge comes in through the centre channel, between tiles 1 and 2.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set names {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
}

proc pins_matching {names patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $names $pattern]]
    }
    return $found
}

# Track origin and pitch of a layer across the given axis (x or y)
proc track_pattern {block layer axis} {
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Places pins on one edge, one every `spacing` tracks from the track at or
# after `from` (um), moving by `direction` (1 or -1).
proc place_edge {block names layer_name edge from direction spacing} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [$tech findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length 0.2
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    lassign [track_pattern $block $layer $axis] origin step
    set track [expr {int(ceil(($from * $dbu - $origin) / double($step)))}]
    if {$direction < 0} {
        set track [expr {int(floor(($from * $dbu - $origin) / double($step)))}]
    }
    foreach name $names {
        set position [expr {($origin + $track * $step) / double($dbu)}]
        switch $edge {
            west {set location [list 0 $position]; set size [list $length $width]}
            east {set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list $length $width]}
            south {set location [list $position 0]; set size [list $width $length]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr track [expr {$direction * $spacing}]
    }
}

# Groups
set activation [pins_matching $names {act_*}]
set weights [pins_matching $names {wgt_*}]
set results [pins_matching $names {res_*}]
set south [pins_matching $names {ahb_h* clk_fab rst_fab_n clk_core rst_core_n rail_req rail_good test_mode scan_en scan_in* scan_out*}]
set placed [concat $activation $weights $results $south]
set left {}
foreach name $names {
    if {$name ni $placed} {lappend left $name}
}
if {[llength $left]} {
    error "pins: no edge planned for [join $left]"
}

# West and east edges
# The spine is centred at half the die height. Activation pins go on M4
# above the centre line and weight pins below it, one every three tracks
# (0.144 um): 140 activation and 144 weight pins take about 20 um each of
# the 60 um spine. The 266 result pins are centred on the east end.
set centre [expr {[$die yMax] / double($dbu) / 2.0}]
place_edge $block $activation M4 west [expr {$centre + 0.5}] 1 3
place_edge $block [lreverse $weights] M4 west [expr {$centre - 0.5}] -1 3
set result_span [expr {[llength $results] * 0.144}]
place_edge $block $results M4 east [expr {$centre - $result_span / 2.0}] 1 3

# South edge
# About 110 pins on M5, one every two tracks (0.096 um), fill 10.6 um of
# the 12 um channel between tiles 1 and 2.
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        lappend tile_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
    }
}
set channel_west 0
set channel_east [$die xMax]
set middle [expr {[$die xMax] / 2}]
foreach box $tile_boxes {
    lassign $box x1 x2 y1
    if {$y1 > [$die yMax] / 2} continue
    if {$x2 <= $middle && $x2 > $channel_west} {set channel_west $x2}
    if {$x1 >= $middle && $x1 < $channel_east} {set channel_east $x1}
}
set south_span [expr {[llength $south] * 0.096}]
set channel_width [expr {($channel_east - $channel_west) / double($dbu)}]
if {$south_span > $channel_width - 0.5} {
    error [format "pins: %d south pins need %.2f um, the centre channel is %.2f um" \
        [llength $south] $south_span $channel_width]
}
set first [expr {($channel_west + $channel_east) / 2.0 / $dbu - $south_span / 2.0}]
place_edge $block $south M5 south $first 1 2

puts [format "pins: %d west, %d east, %d south from x = %.2f um" \
    [expr {[llength $activation] + [llength $weights]}] [llength $results] [llength $south] $first]
