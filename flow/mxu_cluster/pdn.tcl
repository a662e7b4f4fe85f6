# Cluster power grid: the top's own grid on VDD_AON, the tiles' M7 straps on
# VDD_TILE, and an M8/M9 mesh of the three nets under the bump map

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Supply nets
# Every cell of the top is on VDD_AON, and each tile's VDD is the switched
# rail. The rules must not overlap, because the flow connects new cells
# again after every stage.
set escapes {}
foreach character {\\ [ ] . ( ) * + ? ^ $ | \{ \}} {
    lappend escapes $character "\\$character"
}
set tile_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        lappend tile_names [string map $escapes [$inst getName]]
    }
}
set tiles_pattern "([join $tile_names |])"
add_global_connection -net VDD_AON -inst_pattern "^(?!$tiles_pattern\$).*\$" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_TILE -inst_pattern "^$tiles_pattern\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
source [file join [file dirname [info script]] clamp_supplies.tcl]
set_voltage_domain -name CORE -power VDD_AON -ground VSS -secondary_power VDD_TILE

# Bump map
# Bumps at a 50 um pitch: columns at x = 25 + 50i (i = 0 to 13) and rows at
# y = 50j (j = 0 to 8, the rows on the outline shared with the neighbours).
# A bump is a supply where i + j is odd and VSS where it is even, so every
# supply bump has VSS on its four sides, and the pattern repeats across the
# cluster's 14 columns and 8 row pitches. The supply is VDD_AON in the spine
# row (j = 4) and VDD_TILE in the other rows. The bump at (225, 200), on a
# VSS site over the keep-out, is the monitor's and not the cluster's.
#
# M8/M9 mesh
# Straps 1.4 um wide run every 2.5 um, alternating supply and VSS: supply at
# 1.25 + 5k um and VSS at 3.75 + 5k um, on M8 in y and on M9 in x. A 16 um
# pad footprint (centre +-8 um) then covers three straps of each net in each
# direction, whichever net the bump carries. Each net has 28% of each layer.
# The spacing between straps, 1.1 um, keeps clear of the 1.0 um that the
# rules ask between wires over 1 um wide. The mesh covers the die except
# the monitor window below.
#
# Release 1.1 had 1.6 um straps every 5 um (16% of each layer a net). At the
# peak workload (35.86 mW a tile) its VDD_TILE drop in this grid came to
# 1.80% in the grid trial (scripts/ir/grid_trial.tcl), at the 1.8% share.
# Most of it sat in the mesh and in the tiles' M7 supply pins between the M8
# rows 10 um apart, which the sign-off analysis feeds at each pin's centre.
# The denser mesh halves both: 0.94% in the grid trial, and 0.965% in the
# sign-off ir check of run cluster_010.
set strap_width 1.4
set strap_pitch 2.5
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Spine band: between the south row's north edge and the north row's south edge
set spine_bottom 0.0
set spine_top $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    set box [$inst getBBox]
    if {[$box yMin] < [$die yMax] / 2} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
    }
}

# South feed
# The south pins come in through the centre channel, and the register port,
# the resets and the clock roots sit in the south margin beside them, far
# from the spine's VDD_AON rows. Through the top's M5 to M7 grid alone they
# dropped 2.35% (ECO trial of run cluster_006). Within 100 um of the centre
# channel, the M8 supply rows of the south margin that no row-0 pad covers
# carry VDD_AON, and so do the M9 supply straps that no pad covers, from the
# south edge up to the spine.
set tiles_bottom $die_height
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    set tiles_bottom [expr {min($tiles_bottom, [[$inst getBBox] yMin] / double($dbu))}]
}
# The centre channel carries the south pins' wires and the clock's root up
# to the spine. Over it, each M8 supply row of the south tile row has a
# VDD_AON piece, which the feed's M9 straps and the channel's M7 straps
# join, with 2 um to the rows' VDD_TILE pieces on either side.
set channel_west 0.0
set channel_east $die_width
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$die yMax] / 2} continue
    set west [expr {[$box xMin] / double($dbu)}]
    set east [expr {[$box xMax] / double($dbu)}]
    if {$east <= $die_width / 2.0} {set channel_west [expr {max($channel_west, $east)}]}
    if {$west >= $die_width / 2.0} {set channel_east [expr {min($channel_east, $west)}]}
}
set feed_west [expr {$die_width / 2.0 - 100.0}]
set feed_east [expr {$die_width / 2.0 + 100.0}]
set pad_half 8.0

proc under_pad {x pad_half} {
    set offset [expr {fmod($x - 25.0, 50.0)}]
    if {$offset < 0} {set offset [expr {$offset + 50.0}]}
    return [expr {$offset <= $pad_half || $offset >= 50.0 - $pad_half}]
}

foreach name {VDD_AON VDD_TILE VSS} {
    set net [$block findNet $name]
    $net setSpecial
    set mesh($name) [odb::dbSWire_create $net ROUTED]
}

# Monitor window
# The chip connects the monitor to its bump through its own 16 um pad and
# via stack, so M8 and M9 carry nothing of the cluster in a 20 um square
# centred on the keep-out: the pad and 2 um on each side, which clears the
# 1.0 um that the rules ask beside wires over 1 um wide. Its edges fall in
# the gaps between straps. The straps that cross it are cut and end 1 um
# outside it, so that no strap end or via is left inside. Each piece still
# crosses many rows or straps of its own net and joins them through vias.
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {lappend keepouts [$blockage getBBox]}
}
if {[llength $keepouts] != 1} {
    error "pdn: [llength $keepouts] hard placement blockages, not the monitor's keep-out alone"
}
set keepout [lindex $keepouts 0]
set monitor_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
set monitor_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / $dbu}]
set window_half [expr {$pad_half + 2.0}]
set window [list [expr {$monitor_x - $window_half}] [expr {$monitor_y - $window_half}] \
    [expr {$monitor_x + $window_half}] [expr {$monitor_y + $window_half}]]
set window_gap 1.0
set window_cuts 0

proc mesh_strap {wire layer x1 y1 x2 y2} {
    global window window_gap window_cuts
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $window left bottom right top
    set pieces [list [list $x1 $y1 $x2 $y2]]
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        incr window_cuts
        if {$layer eq "M8"} {
            set pieces [list [list $x1 $y1 [expr {$left - $window_gap}] $y2] \
                [list [expr {$right + $window_gap}] $y1 $x2 $y2]]
        } else {
            set pieces [list [list $x1 $y1 $x2 [expr {$bottom - $window_gap}]] \
                [list $x1 [expr {$top + $window_gap}] $x2 $y2]]
        }
    }
    foreach piece $pieces {
        lassign $piece a b c d
        if {$a >= $c || $b >= $d} continue
        odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] \
            [expr {round($a * $dbu)}] [expr {round($b * $dbu)}] \
            [expr {round($c * $dbu)}] [expr {round($d * $dbu)}] STRIPE
    }
}

# M8, east-west across the whole width. The supply straps whose centre lies
# in the spine band carry VDD_AON and the others VDD_TILE.
set half [expr {$strap_width / 2.0}]
set supply_rows {}
for {set k 0} {$strap_pitch / 2.0 + $k * $strap_pitch < $die_height} {incr k} {
    set y [expr {$strap_pitch / 2.0 + $k * $strap_pitch}]
    if {$k % 2} {
        set name VSS
    } elseif {$y > $spine_bottom && $y < $spine_top} {
        set name VDD_AON
    } else {
        set name VDD_TILE
    }
    if {$name ne "VSS"} {lappend supply_rows [list $y $name]}
    if {$name eq "VDD_TILE" && $y > $pad_half && $y + $half < $tiles_bottom} {
        mesh_strap $mesh(VDD_TILE) M8 0 [expr {$y - $half}] [expr {$feed_west - 1.0}] [expr {$y + $half}]
        mesh_strap $mesh(VDD_AON) M8 [expr {$feed_west + 1.0}] [expr {$y - $half}] \
            [expr {$feed_east - 1.0}] [expr {$y + $half}]
        mesh_strap $mesh(VDD_TILE) M8 [expr {$feed_east + 1.0}] [expr {$y - $half}] $die_width [expr {$y + $half}]
        continue
    }
    if {$name eq "VDD_TILE" && $y > $tiles_bottom && $y < $spine_bottom} {
        mesh_strap $mesh(VDD_TILE) M8 0 [expr {$y - $half}] [expr {$channel_west - 1.0}] [expr {$y + $half}]
        mesh_strap $mesh(VDD_AON) M8 [expr {$channel_west + 1.0}] [expr {$y - $half}] \
            [expr {$channel_east - 1.0}] [expr {$y + $half}]
        mesh_strap $mesh(VDD_TILE) M8 [expr {$channel_east + 1.0}] [expr {$y - $half}] $die_width [expr {$y + $half}]
        continue
    }
    mesh_strap $mesh($name) M8 0 [expr {$y - $half}] $die_width [expr {$y + $half}]
}

# M9 supply straps under the pad of a VDD_AON bump (spine row, every other
# column) change net where the M8 supply rows do, halfway between the last
# row of one net and the first of the next, with 2 um between the pieces.
# Every other supply strap carries VDD_TILE over the whole height, so the
# north and south halves of VDD_TILE are one net on the die, and the VSS
# straps run the full height too. Those over the monitor window are cut
# there.
set pieces {}
set piece_start 0.0
set piece_net [lindex $supply_rows 0 1]
set previous_y 0.0
foreach row $supply_rows {
    lassign $row y name
    if {$name ne $piece_net} {
        set split [expr {($previous_y + $y) / 2.0}]
        lappend pieces [list $piece_start [expr {$split - 1.0}] $piece_net]
        set piece_start [expr {$split + 1.0}]
        set piece_net $name
    }
    set previous_y $y
}
lappend pieces [list $piece_start $die_height $piece_net]

# The spine row's supply bumps are where i + j is odd for its row j.
set spine_row [expr {round($die_height / 2.0 / 50.0)}]
set aon_columns {}
for {set i [expr {($spine_row + 1) % 2}]} {25.0 + 50.0 * $i < $die_width} {incr i 2} {
    lappend aon_columns [expr {25.0 + 50.0 * $i}]
}
# The feed's VDD_AON piece stops 2 um short of the south edge: the strap's
# north end is VDD_TILE, and the cluster to the south abuts it there.
set feed_pieces {}
foreach piece $pieces {
    lassign $piece y1 y2 name
    if {$name eq "VDD_AON"} {
        set feed_pieces [list [list 2.0 $y2 VDD_AON] [list [expr {$y2 + 2.0}] $die_height VDD_TILE]]
    }
}
set feed_straps 0
for {set k 0} {$strap_pitch / 2.0 + $k * $strap_pitch < $die_width} {incr k} {
    set x [expr {$strap_pitch / 2.0 + $k * $strap_pitch}]
    if {$k % 2} {
        mesh_strap $mesh(VSS) M9 [expr {$x - $half}] 0 [expr {$x + $half}] $die_height
        continue
    }
    set under_aon 0
    foreach column $aon_columns {
        if {abs($x - $column) <= $pad_half} {set under_aon 1}
    }
    if {!$under_aon && $x > $feed_west && $x < $feed_east && ![under_pad $x $pad_half]} {
        foreach piece $feed_pieces {
            lassign $piece y1 y2 name
            mesh_strap $mesh($name) M9 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
        }
        incr feed_straps
        continue
    }
    if {!$under_aon} {
        mesh_strap $mesh(VDD_TILE) M9 [expr {$x - $half}] 0 [expr {$x + $half}] $die_height
        continue
    }
    foreach piece $pieces {
        lassign $piece y1 y2 name
        mesh_strap $mesh($name) M9 [expr {$x - $half}] $y1 [expr {$x + $half}] $y2
    }
}
puts [format "pdn: spine band %.3f to %.3f um, M9 supply pieces %s" $spine_bottom $spine_top $pieces]
puts [format "pdn: south feed %.1f to %.1f um, %d M9 straps %s, centre channel %.2f to %.2f um" \
    $feed_west $feed_east $feed_straps $feed_pieces $channel_west $channel_east]
puts [format "pdn: monitor window (%.2f, %.2f) to (%.2f, %.2f) um, %d straps cut" {*}$window $window_cuts]

# VDD_TILE port
# The primary nets get their ports from the grid. The switched rail gets
# one too, so that the abstract, the netlists and the power intent all name
# it: a pin on each M9 strap of the rail under each of its pads.
set tile_rail [$block findNet VDD_TILE]
if {[llength [$tile_rail getBTerms]] == 0} {
    set port [odb::dbBTerm_create $tile_rail VDD_TILE]
    $port setSigType POWER
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    set m9 [$tech findLayer M9]
    set pads 0
    for {set j 0} {50.0 * $j <= $die_height} {incr j} {
        set y [expr {50.0 * $j}]
        if {$y == $die_height / 2.0} continue
        set low [expr {round(max(0.0, $y - $pad_half) * $dbu)}]
        set high [expr {round(min($die_height, $y + $pad_half) * $dbu)}]
        for {set i [expr {($j + 1) % 2}]} {25.0 + 50.0 * $i < $die_width} {incr i 2} {
            set column [expr {25.0 + 50.0 * $i}]
            foreach box [$mesh(VDD_TILE) getWires] {
                if {[$box getTechLayer] ne $m9} continue
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {abs($centre - $column) > $pad_half} continue
                if {[$box yMin] > $low || [$box yMax] < $high} continue
                odb::dbBox_create $pin $m9 [$box xMin] $low [$box xMax] $high
            }
            incr pads
        }
    }
    $pin setPlacementStatus FIRM
    puts "pdn: VDD_TILE port on $pads pads"
}

# Standard-cell grid of the top
# Rails on M1 and M2, then M5 straps every 5.4 um, so that each channel
# between tiles (7.7 um of rows inside the halos) gets a pair, M6 straps
# every 10.8 um, and M7 straps that drop the current from the VDD_AON and
# VSS rows of the M8 mesh. The grid stops at every tile's halo and at the
# monitor's blockages.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -nets {VDD_AON VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD_AON VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cuts at the default 34 nm spacing break V6.S (45 nm), which shows only in
# the deck at sign-off.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}

# Tiles
# The tiles' supply pins are their M7 straps, joined to the M8 rows above.
# The top's straps stop 1.8 um from a tile's north and south edges, inside
# the rows' 2.16 um halo. Ending on the row edge, they lost the vias of the
# VSS rail there: two thirds of the stacks above the south row were missing,
# and tile 2's clock-stop gate dropped 2.4% (ECO trial of run cluster_006).
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile \
    -orient {R0 MX} -halo {2.16 1.8 2.16 1.8}
add_pdn_connect -grid tiles -layers {M7 M8}

# Mesh vias
# Cuts between the 1.6 um M8 and M9 straps need a 0.114 um pitch, or the
# stream-out check of the wires fails.
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114
