# Monitor keep-out of the cluster: no cell, signal wire or supply strap below M8

set odb $::env(MEASURE_ODB)
if {![file exists $odb]} {
    puts "FAIL measure_keepout: missing $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 30 x 30 um on the monitor's bump at (225, 200)
set box [list [expr {210 * $dbu}] [expr {185 * $dbu}] [expr {240 * $dbu}] [expr {215 * $dbu}]]
set top_level [[[ord::get_db_tech] findLayer M8] getRoutingLevel]

proc inside {rect} {
    lassign $::box left bottom right top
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
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [inside [$wire getBBox]]} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[below_m8 [$shape getTechLayer]] && [inside [$shape getBox]]} {
                lappend wires [$net getName]
                break
            }
        }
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
        }
    }
}

set found [expr {[llength $cells] + [llength $wires] + [llength $straps]}]
set verdict [expr {$found == 0 ? "PASS" : "FAIL"}]
puts [format "%s measure_keepout: %d cells, %d signal nets, %d supply shapes below M8 in (210, 185) to (240, 215) um" \
    $verdict [llength $cells] [llength [lsort -unique $wires]] [llength $straps]]
foreach item [lrange [concat $cells [lsort -unique $wires] $straps] 0 9] {
    puts "  $item"
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
