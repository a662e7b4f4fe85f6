# Global route of the placed cluster and the spine's use beside the monitor
#
#   SPINE_ODB=3_place.odb SPINE_OUT=folder openroad -exit -no_init spine_route.tcl

read_db $::env(SPINE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(SPINE_OUT)

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] spine_layers.tcl]
global_route -allow_congestion -congestion_report_file $out/spine_congestion.rpt -verbose

# Spine band and monitor
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    set box [$inst getBBox]
    if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set middle [expr {[[$block getDieArea] yMax] / 2}]
set monitor_bottom [expr {$middle - round(15 * $dbu)}]
set monitor_top [expr {$middle + round(15 * $dbu)}]
set cut [expr {round(225 * $dbu)}]

# Nets whose guides cross x = 225 um in each strip beside the monitor
set used [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set crossed {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $spine_bottom || $y > $spine_top} continue
        set strip [expr {$y < $monitor_bottom ? "south" : ($y > $monitor_top ? "north" : "inside")}]
        set key "$strip [[$guide getLayer] getName]"
        if {$key ni $crossed} {lappend crossed $key}
    }
    foreach key $crossed {dict incr used $key}
}

puts "spine: crossings of x = 225 um by strip and layer (nets / tracks)"
set total 0
foreach strip {south north inside} {
    set low [expr {$strip eq "south" ? $spine_bottom : ($strip eq "north" ? $monitor_top : $monitor_bottom)}]
    set high [expr {$strip eq "south" ? $monitor_bottom : ($strip eq "north" ? $spine_top : $monitor_top)}]
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set nets [expr {[dict exists $used "$strip $name"] ? [dict get $used "$strip $name"] : 0}]
        incr total $nets
        if {[$layer getDirection] ne "HORIZONTAL"} {
            if {$nets} {puts [format "spine: %-6s %s %4d nets" $strip $name $nets]}
            continue
        }
        set tracks [expr {($high - $low) / [$layer getPitchY]}]
        puts [format "spine: %-6s %s %4d nets / %4d tracks (%.0f%%)" $strip $name $nets $tracks \
            [expr {100.0 * $nets / max($tracks, 1)}]]
    }
}
puts "spine: $total net crossings beside the monitor"
