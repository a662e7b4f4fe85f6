# Floorplan and scan targets of a placed level
#
#   FLOORPLAN_LEVEL=mxu_tile|mxu_cluster FLOORPLAN_ODB=placed.odb \
#       [FLOORPLAN_STAGE=placed|floorplan] openroad -exit -no_init scripts/check_floorplan.tcl
#
# Every check prints PASS or FAIL. The script exits non-zero on any FAIL and
# on anything that it cannot read. On a floorplan (FLOORPLAN_STAGE=floorplan)
# the scan chains are not stitched yet, so that check prints "----" and
# the reason instead.

set failures 0
set root [file normalize [file join [file dirname [info script]] ..]]

proc verdict {name ok detail} {
    global failures
    if {!$ok} {incr failures}
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Runs one check; an error inside it is a failure of that check.
proc check {name body} {
    global stage
    if {$stage eq "floorplan" && $name eq "scan_chains"} {
        puts [format "%-4s %-22s %s" "----" $name "not checked on a floorplan: the chains are stitched after global placement"]
        return
    }
    if {[catch {uplevel 1 $body} message]} {
        verdict $name 0 "cannot be read: $message"
    }
}

proc finish {} {
    global failures
    puts "check_floorplan: $failures failed"
    exit [expr {$failures ? 1 : 0}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [format "(%.2f, %.2f) to (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Settings of the level's flow, as its config.mk states them
proc flow_setting {level name} {
    global root
    set file [file join $root flow $level config.mk]
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
        error "$name is not set in $file"
    }
    return $value
}

# Load
set stage placed
if {[catch {
    set level $::env(FLOORPLAN_LEVEL)
    set odb_file $::env(FLOORPLAN_ODB)
    if {$level ni {mxu_tile mxu_cluster}} {
        error "FLOORPLAN_LEVEL is $level, not mxu_tile or mxu_cluster"
    }
    if {[info exists ::env(FLOORPLAN_STAGE)]} {
        set stage $::env(FLOORPLAN_STAGE)
    }
    if {$stage ni {placed floorplan}} {
        error "FLOORPLAN_STAGE is $stage, not placed or floorplan"
    }
    read_db $odb_file
    set block [ord::get_db_block]
    if {$block eq "NULL"} {error "$odb_file holds no block"}
    if {[$block getName] ne $level} {error "$odb_file holds [$block getName], not $level"}
} message]} {
    verdict load 0 $message
    finish
}
puts "check_floorplan: $level $stage from $odb_file"

set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

proc macros_of {master_name} {
    global macros
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name} {lappend found $inst}
    }
    return $found
}

# Tiles of the cluster in index order (the last number of the instance name)
proc tiles_in_order {} {
    set tiles {}
    foreach inst [macros_of mxu_tile] {
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend tiles [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}

# Monitor keep-out of the cluster: 30 x 30 um on the bump at (225, 200)
set monitor [list [expr {round(210 * $dbu)}] [expr {round(185 * $dbu)}] \
    [expr {round(240 * $dbu)}] [expr {round(215 * $dbu)}]]

# Monitor window: 20 x 20 um of M8 and M9 on the same bump, the monitor's
# 16 um pad and 2 um on each side
set window [list [expr {round(215 * $dbu)}] [expr {round(190 * $dbu)}] \
    [expr {round(235 * $dbu)}] [expr {round(210 * $dbu)}]]

# ---------------------------------------------------------------------------
# Outline and utilization

check outline {
    set width [um [$die dx]]
    set height [um [$die dy]]
    if {$level eq "mxu_cluster"} {
        set ok [expr {abs($width - 700.0) < 0.01 && abs($height - 400.0) < 0.01}]
        verdict outline $ok [format "die %.2f x %.2f um (700 x 400)" $width $height]
    } else {
        set ok [expr {abs($width - 148.0) <= 2.0 && abs($height - 140.0) <= 2.0}]
        verdict outline $ok [format "die %.2f x %.2f um (about 148 x 140)" $width $height]
    }
}

# Cells, taps and macros over the core, as sign-off counts it. The tile is
# held to 54% within 3 points. The cluster's own cells have no target and
# are reported against the core left free by the tiles.
check utilization {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {$level eq "mxu_tile"} {
        set ok [expr {abs($percent - 54.0) <= 3.0}]
        verdict utilization $ok [format "%.1f%% of %.0f um2 (54%% +- 3)" $percent $core_area]
    } else {
        set free [expr {$core_area - $macro_area}]
        verdict utilization 1 [format "%.1f%% with the tiles; the top's cells fill %.1f%% of the %.0f um2 beside them (no target)" \
            $percent [expr {100.0 * $cell_area / $free}] $free]
    }
}

# ---------------------------------------------------------------------------
# Keep-outs

if {$level eq "mxu_cluster"} {
    check keepout_blockage {
        lassign $monitor x1 y1 x2 y2
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                set found 1
            }
        }
        verdict keepout_blockage $found "hard placement blockage over (210, 185) to (240, 215)"
    }

    check keepout_layers {
        lassign $monitor x1 y1 x2 y2
        set missing {}
        foreach name {M1 M2 M3 M4 M5 M6 M7} {
            set found 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[[$box getTechLayer] getName] eq $name && [$box xMin] <= $x1 && [$box yMin] <= $y1 \
                        && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
                    set found 1
                }
            }
            if {!$found} {lappend missing $name}
        }
        verdict keepout_layers [expr {![llength $missing]}] \
            [expr {[llength $missing] ? "no routing blockage on [join $missing]" : "routing blockages on M1 to M7"}]
    }

    check keepout_cells {
        lassign $monitor x1 y1 x2 y2
        set inside {}
        foreach inst [$block getInsts] {
            if {[$inst isPlaced] && [overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
                lappend inside [$inst getName]
            }
        }
        verdict keepout_cells [expr {![llength $inside]}] \
            [expr {[llength $inside] ? "[llength $inside] instances inside, first [lrange $inside 0 2]" : "no instance inside"}]
    }

    check keepout_straps {
        lassign $monitor x1 y1 x2 y2
        set inside 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![overlaps $box $x1 $y1 $x2 $y2]} continue
                    if {[$box isVia]} {
                        set layer [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getBottomLayer] : [[$box getBlockVia] getBottomLayer]}]
                    } else {
                        set layer [$box getTechLayer]
                    }
                    if {[$layer getRoutingLevel] < 8} {incr inside}
                }
            }
        }
        verdict keepout_straps [expr {$inside == 0}] "$inside supply shapes below M8 inside"
    }

    # The chip wires the monitor down from its bump through the window, so
    # no net of the cluster may have a strap, pin or via there.
    check monitor_window {
        lassign $window x1 y1 x2 y2
        set inside {}
        foreach net [$block getNets] {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![overlaps $box $x1 $y1 $x2 $y2]} continue
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                        lappend inside "[$net getName] [[$via getBottomLayer] getName]-[[$via getTopLayer] getName] via at [box_um $box]"
                    } elseif {[[$box getTechLayer] getRoutingLevel] >= 8} {
                        lappend inside "[$net getName] [[$box getTechLayer] getName] at [box_um $box]"
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getRoutingLevel] >= 8 && [overlaps $box $x1 $y1 $x2 $y2]} {
                        lappend inside "[$bterm getName] pin [[$box getTechLayer] getName] at [box_um $box]"
                    }
                }
            }
        }
        verdict monitor_window [expr {![llength $inside]}] \
            [expr {[llength $inside] ? "[llength $inside] shapes in (215, 190) to (235, 210), first [join [lrange $inside 0 2] {; }]" \
            : "no strap or pin on M8 or M9 and no via in (215, 190) to (235, 210)"}]
    }
}

# ---------------------------------------------------------------------------
# Pins

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend signal_pins $bterm
}

# The edge of a pin and its centre along that edge, in um
proc pin_place {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pins [$bterm getBPins]
    if {![llength $pins]} {return {}}
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {return [list west [um $y] [$box getTechLayer]]}
    if {[$box xMax] >= [$die xMax]} {return [list east [um $y] [$box getTechLayer]]}
    if {[$box yMin] <= [$die yMin]} {return [list south [um $x] [$box getTechLayer]]}
    if {[$box yMax] >= [$die yMax]} {return [list north [um $x] [$box getTechLayer]]}
    return [list inside 0 [$box getTechLayer]]
}

check pin_sides {
    set wrong {}
    if {$level eq "mxu_tile"} {
        # Every signal pin on the top edge, which faces the spine, and none
        # in x = 8 to 50 um, which faces the monitor in tiles 1 and 5.
        foreach bterm $signal_pins {
            lassign [pin_place $bterm] edge along
            if {$edge ne "north" || ($along > 8.0 && $along < 50.0)} {
                lappend wrong "[$bterm getName] ($edge [format %.2f $along])"
            }
        }
        set rule "all [llength $signal_pins] on the top edge, none in x = 8 to 50 um"
    } else {
        # Streams at the spine ends, everything else through the centre
        # channel between tiles 1 and 2 on the south edge.
        set tiles [tiles_in_order]
        set spine_bottom [um [[[lindex $tiles 0] getBBox] yMax]]
        set spine_top [um [[[lindex $tiles 4] getBBox] yMin]]
        set channel_west [um [[[lindex $tiles 1] getBBox] xMax]]
        set channel_east [um [[[lindex $tiles 2] getBBox] xMin]]
        foreach bterm $signal_pins {
            set name [$bterm getName]
            lassign [pin_place $bterm] edge along
            if {[string match act_* $name] || [string match wgt_* $name]} {
                set ok [expr {$edge eq "west" && $along > $spine_bottom && $along < $spine_top}]
            } elseif {[string match res_* $name]} {
                set ok [expr {$edge eq "east" && $along > $spine_bottom && $along < $spine_top}]
            } else {
                set ok [expr {$edge eq "south" && $along > $channel_west && $along < $channel_east}]
            }
            if {!$ok} {lappend wrong "$name ($edge [format %.2f $along])"}
        }
        set rule "all [llength $signal_pins]: streams west and east within the spine, the rest south in the centre channel"
    }
    verdict pin_sides [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] misplaced, first [lrange $wrong 0 3]" : $rule}]
}

# At the cluster, the tiles facing the monitor keep their pins clear of it
if {$level eq "mxu_cluster"} {
    check tile_pin_window {
        lassign $monitor x1 y1 x2 y2
        set facing {}
        foreach inst [tiles_in_order] {
            set box [$inst getBBox]
            if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
                if {$middle > $x1 && $middle < $x2} {
                    lappend facing "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        verdict tile_pin_window [expr {![llength $facing]}] \
            [expr {[llength $facing] ? "[llength $facing] tile pins face the monitor, first [lrange $facing 0 2]" : "no tile pin within x = 210 to 240 um"}]
    }
}

# ---------------------------------------------------------------------------
# Macros

check macro_orientation {
    if {$level eq "mxu_tile"} {
        # Two pairs of SRAMs along the bottom edge. In each pair the west
        # bank is turned by 180 degrees and the east one mirrored about x,
        # so both have their pins on the channel between them.
        set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [macros_of fakeram_256x128]]
        set found [lmap inst $banks {$inst getOrient}]
        set ok [expr {[llength $banks] == 4 && $found eq {R180 MX R180 MX}}]
        set bottom [um [$core yMin]]
        foreach inst $banks {
            if {abs([um [[$inst getBBox] yMin]] - $bottom) > 0.01} {set ok 0}
        }
        verdict macro_orientation $ok "banks west to east: $found (R180 MX R180 MX, on the core's bottom edge)"
    } else {
        set tiles [tiles_in_order]
        set found [lmap inst $tiles {$inst getOrient}]
        set ok [expr {[llength $tiles] == 8 && $found eq {R0 R0 R0 R0 MX MX MX MX}}]
        foreach south [lrange $tiles 0 3] north [lrange $tiles 4 7] {
            if {[[$south getBBox] xMin] != [[$north getBBox] xMin] || [[$south getBBox] yMax] >= [[$north getBBox] yMin]} {
                set ok 0
            }
            if {[[$south getBBox] yMin] != [[[lindex $tiles 0] getBBox] yMin] || [[$north getBBox] yMin] != [[[lindex $tiles 4] getBBox] yMin]} {
                set ok 0
            }
        }
        verdict macro_orientation $ok "tiles 0 to 7: $found (south row R0, north row MX above it, each row level)"
    }
}

check macro_placement {
    set loose {}
    foreach inst $macros {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend loose "[$inst getName] [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend loose "[$inst getName] outside the core"
        }
    }
    verdict macro_placement [expr {![llength $loose]}] \
        [expr {[llength $loose] ? [join $loose ", "] : "[llength $macros] macros fixed inside the core"}]
}

if {$level eq "mxu_cluster"} {
    check channels {
        set tiles [tiles_in_order]
        set widths {}
        set ok 1
        foreach row {0 4} {
            for {set column 0} {$column < 3} {incr column} {
                set west [[lindex $tiles [expr {$row + $column}]] getBBox]
                set east [[lindex $tiles [expr {$row + $column + 1}]] getBBox]
                set width [um [expr {[$east xMin] - [$west xMax]}]]
                lappend widths [format %.3f $width]
                if {$width > 12.0 || $width < 10.0} {set ok 0}
            }
        }
        set first [[lindex $tiles 0] getBBox]
        set last [[lindex $tiles 3] getBBox]
        set north [[lindex $tiles 4] getBBox]
        set west_margin [um [expr {[$first xMin] - [$die xMin]}]]
        set east_margin [um [expr {[$die xMax] - [$last xMax]}]]
        set spine [um [expr {[$north yMin] - [$first yMax]}]]
        if {abs($west_margin - $east_margin) > 0.1 || $spine < 55.0 || $spine > 65.0} {set ok 0}
        verdict channels $ok [format "channels %s um (at most 12), end margins %.2f and %.2f um, spine %.2f um" \
            [join $widths " "] $west_margin $east_margin $spine]
    }
}

# ---------------------------------------------------------------------------
# Scan chains

proc is_scan_flop {inst} {
    return [regexp {^SDF} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {return [$iterm getNet]}
    }
    return NULL
}

# Follows a chain from a net: into the scan input of the next flop, through
# repeaters that repair put on the way, and through a tile from its
# scan_in[k] to its scan_out[k]. Between the tiles and the ports it also
# passes AND gates (the clamps and the scan gating). Returns the flops and
# tile chains passed and the output port reached.
proc next_in_chain {net through_gates} {
    set search [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 12 && [llength $search]} {incr depth} {
        set further {}
        foreach net $search {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {return [list port [$bterm getName]]}
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] getName] eq "mxu_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    return [list tile $inst $chain]
                }
                if {[is_repeater $inst] || ($through_gates && [string match AND2* [[$inst getMaster] getName]])} {
                    set output [output_net $inst]
                    if {$output ne "NULL"} {lappend further $output}
                }
            }
        }
        set search $further
    }
    return {}
}

proc follow_chain {net} {
    set steps {}
    set through_gates 1
    for {set count 0} {$count < 200000} {incr count} {
        set found [next_in_chain $net $through_gates]
        switch [lindex $found 0] {
            port {return [list $steps [lindex $found 1]]}
            flop {
                set inst [lindex $found 1]
                lappend steps [$inst getName]
                set net [[$inst findITerm QN] getNet]
                set through_gates 0
            }
            tile {
                lassign $found kind inst chain
                lappend steps "[$inst getName]:$chain"
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
                set through_gates 1
            }
            default {return [list $steps ""]}
        }
        if {$net eq "NULL"} {return [list $steps ""]}
    }
    return [list $steps ""]
}

proc scan_chain {index} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {error "no port scan_in\[$index\]"}
    return [follow_chain [$port getNet]]
}

# The clock that reaches a register, traced back through the tree's
# repeaters and clock gates to a clock port
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {return [$bterm getName]}
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {set driver [$iterm getInst]}
        }
        if {$driver eq "NULL"} break
        set input [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set term [$driver findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}

check scan_chains {
    set scan_flops {}
    foreach inst $cells {
        if {[is_scan_flop $inst]} {lappend scan_flops [$inst getName]}
    }
    set problems {}
    set lengths {}
    set covered [dict create]
    if {$level eq "mxu_tile"} {
        foreach chain {0 1 2 3} {
            lassign [scan_chain $chain] steps end
            if {$end ne "scan_out\[$chain\]"} {lappend problems "chain $chain reaches '$end'"}
            lappend lengths [llength $steps]
            foreach name $steps {dict incr covered $name}
        }
        set balance [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$balance > 1} {lappend problems "lengths differ by $balance"}
        set rule "4 chains of [join $lengths {, }] flops"
    } else {
        # Chains 0 to 7 pass the four chains of tile 0 to 7 in turn.
        set tiles [tiles_in_order]
        for {set chain 0} {$chain < 8} {incr chain} {
            lassign [scan_chain $chain] steps end
            set tile [[lindex $tiles $chain] getName]
            if {$steps ne [list $tile:0 $tile:1 $tile:2 $tile:3] || $end ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain passes '[lrange $steps 0 5]' to '$end'"
            }
        }
        # Chain 8 holds every clk_core flop of the top and chain 9 every
        # clk_fab flop, and neither ends on a synchronizer's first stage.
        foreach chain {8 9} clock {clk_core clk_fab} {
            lassign [scan_chain $chain] steps end
            if {$end ne "scan_out\[$chain\]"} {lappend problems "chain $chain reaches '$end'"}
            lappend lengths [llength $steps]
            foreach name $steps {
                dict incr covered $name
                set found [clock_of [$block findInst $name]]
                if {$found ne $clock} {lappend problems "$name in chain $chain is on '$found'"}
            }
            if {[llength $steps] && [string match *first_stage* [lindex $steps end]]} {
                lappend problems "chain $chain ends on [lindex $steps end]"
            }
        }
        set rule "chains 0 to 7 through the tiles; chain 8 (clk_core) [lindex $lengths 0] and chain 9 (clk_fab) [lindex $lengths 1] flops"
    }
    set missing {}
    foreach name $scan_flops {
        if {![dict exists $covered $name]} {lappend missing $name}
    }
    if {[llength $missing]} {lappend problems "[llength $missing] scan flops in no chain, first [lrange $missing 0 2]"}
    dict for {name count} $covered {
        if {$count > 1} {lappend problems "$name in $count chains"}
    }
    if {![llength $scan_flops]} {lappend problems "no scan flops"}
    verdict scan_chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : $rule}]
}

# ---------------------------------------------------------------------------
# Routing layers

check routing_layers {
    set wanted [dict get {mxu_tile M6 mxu_cluster M7} $level]
    set setting [flow_setting $level MAX_ROUTING_LAYER]
    set top_level [[$tech findLayer $wanted] getRoutingLevel]
    set high {}
    foreach bterm $signal_pins {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {lappend high [$bterm getName]}
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach shape [[$net getWire] getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
    set ok [expr {$setting eq $wanted && ![llength $high]}]
    verdict routing_layers $ok [expr {[llength $high] ? "[llength $high] signals above $wanted, first [lrange $high 0 2]" \
        : "MAX_ROUTING_LAYER $setting ($wanted), no signal pin or wire above it"}]
}

finish
