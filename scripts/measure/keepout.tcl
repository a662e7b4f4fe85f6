# Monitor keep-out of the cluster: no cell, signal wire or supply strap below
# M8, and no shape on M8 or M9 or via in the monitor window

set odb $::env(MEASURE_ODB)
if {![file exists $odb]} {
    puts "FAIL measure_keepout: missing $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 30 x 30 um on the monitor's bump at (225, 200)
# MEASURE_BOX (x1 y1 x2 y2 in um) moves the box, to see the check fail on
# a routed area.
set corners {210 185 240 215}
if {[info exists ::env(MEASURE_BOX)]} {
    set corners $::env(MEASURE_BOX)
}
set box [lmap value $corners {expr {round($value * $dbu)}}]
set top_level [[[ord::get_db_tech] findLayer M8] getRoutingLevel]

# Monitor window, 20 x 20 um in the middle of the box: the monitor's 16 um
# pad and 2 um on each side, for the chip's path from the bump down
lassign $corners left bottom right top
set middle_x [expr {($left + $right) / 2.0}]
set middle_y [expr {($bottom + $top) / 2.0}]
set window_corners [lmap value [list [expr {$middle_x - 10}] [expr {$middle_y - 10}] [expr {$middle_x + 10}] [expr {$middle_y + 10}]] {
    format %g $value
}]
set window [lmap value $window_corners {expr {round($value * $dbu)}}]

proc inside {rect {area {}}} {
    if {![llength $area]} {
        set area $::box
    }
    lassign $area left bottom right top
    return [expr {[$rect xMax] > $left && [$rect xMin] < $right && [$rect yMax] > $bottom && [$rect yMin] < $top}]
}

proc below_m8 {layer} {
    global top_level
    if {$layer eq "NULL"} {
        return 0
    }
    set level [$layer getRoutingLevel]
    if {$level == 0} {
        # a cut layer counts with the metal below it
        set level [[$layer getLowerLayer] getRoutingLevel]
    }
    return [expr {$level < $top_level}]
}

set cells {}
foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
        lappend cells [$inst getName]
    }
}

set wires {}
set straps {}
set window_shapes {}

# Signal wires are read path by path: every point, and every segment
# between two points of a path, is tested against the box. Signal nets
# route on M7 at most, so each counts as below M8.
proc wire_inside {wire} {
    lassign $::box left bottom right top
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {[llength $previous]} {
            lassign $previous x0 y0
        } else {
            set x0 $x
            set y0 $y
        }
        if {max($x, $x0) > $left && min($x, $x0) < $right && max($y, $y0) > $bottom && min($y, $y0) < $top} {
            return 1
        }
        set previous [list $x $y]
    }
}

foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_inside $wire]} {
        lappend wires [$net getName]
    }
    foreach special [$net getSWires] {
        foreach piece [$special getWires] {
            if {![$piece isVia]} {
                set layer [$piece getTechLayer]
            } elseif {[$piece getBlockVia] ne "NULL"} {
                set layer [[$piece getBlockVia] getBottomLayer]
            } else {
                set layer [[$piece getTechVia] getBottomLayer]
            }
            if {[below_m8 $layer] && [inside $piece]} {
                lappend straps "[$net getName] [$layer getName]"
            }
            if {([$piece isVia] || ![below_m8 $layer]) && [inside $piece $window]} {
                if {[$piece isVia]} {
                    lappend window_shapes "[$net getName] via above [$layer getName] in the window"
                } else {
                    lappend window_shapes "[$net getName] [$layer getName] strap in the window"
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {![below_m8 [$shape getTechLayer]] && [inside $shape $window]} {
                lappend window_shapes "[$bterm getName] [[$shape getTechLayer] getName] pin in the window"
            }
        }
    }
}

set found [expr {[llength $cells] + [llength $wires] + [llength $straps] + [llength $window_shapes]}]
set verdict [expr {$found == 0 ? "PASS" : "FAIL"}]
puts [format "%s measure_keepout: %d cells, %d signal nets, %d supply shapes below M8 in (%s, %s) to (%s, %s) um; %d shapes on M8 or M9 and vias in the window (%s, %s) to (%s, %s) um" \
    $verdict [llength $cells] [llength [lsort -unique $wires]] [llength $straps] {*}$corners \
    [llength $window_shapes] {*}$window_corners]
foreach item [lrange [concat $cells [lsort -unique $wires] $straps $window_shapes] 0 9] {
    puts "  $item"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
