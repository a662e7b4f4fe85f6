# Signal pins of the tile, all on the top edge, which faces the spine

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]

# Buses and single pins by name, each bus in bit order
set buses [dict create]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# Groups, west to east
# x = 8 to 50 um faces the monitor keep-out in tiles 1 and 5, and stays free
# in all tiles because they are one block. West of it go the static reset and
# test pins. East of it come the inputs first, because the activation and
# weight buses enter the spine at its west end, then the clock near the
# middle of the pins, then the result bus, which leaves to the east.
set west_group {rst_n scan_en scan_in scan_out}
set input_group {run act_valid act_first act_pass act_scale act_data act_credit
    wgt_valid wgt_scale wgt_addr wgt_data}
set clock_group {clk_core}
set result_group {res_pop res_full res_valid res_pass res_index res_data}

set ordered [dict create]
foreach group {west_group input_group clock_group result_group} {
    set names {}
    foreach base [set $group] {
        if {![dict exists $buses $base]} {
            error "pins: the netlist has no port $base"
        }
        foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
            lappend names [lindex $bit 1]
        }
        dict unset buses $base
    }
    dict set ordered $group $names
}
if {[dict size $buses]} {
    error "pins: ports without a place: [dict keys $buses]"
}

# Tracks of the two vertical pin layers
# Pins alternate between M3 and M5, which doubles the pitch on each layer
# and lets the top reach them from M2, M4 and M6.
set layers {M3 M5}
foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid [[$block findTrackGrid $layer] getGridX]
    set origin($layer_name) [lindex $grid 0]
    set pitch($layer_name) [expr {[lindex $grid 1] - [lindex $grid 0]}]
    set width($layer_name) [expr {[$layer getWidth] / double($dbu)}]
}
set pin_length 0.216

# Positions
# The west pins spread over x = 0.5 to 7.5 um. The east stretch from 50.5 to
# 147.5 um takes inputs, clock and results on one pitch, with four empty
# slots on each side of the clock.
set west [dict get $ordered west_group]
set east [concat [dict get $ordered input_group] {{} {} {} {}} \
    [dict get $ordered clock_group] {{} {} {} {}} [dict get $ordered result_group]]

set places {}
set step [expr {7.0 / ([llength $west] - 1)}]
set index 0
foreach name $west {
    lappend places [list $name [expr {0.5 + $index * $step}]]
    incr index
}
set step [expr {97.0 / ([llength $east] - 1)}]
set index 0
foreach name $east {
    if {$name ne ""} {
        lappend places [list $name [expr {50.5 + $index * $step}]]
    }
    incr index
}

set count 0
foreach place $places {
    lassign $place name x
    set layer_name [lindex $layers [expr {$count % 2}]]
    set track [expr {round(($x * $dbu - $origin($layer_name)) / double($pitch($layer_name)))}]
    set snapped [expr {($origin($layer_name) + $track * $pitch($layer_name)) / double($dbu)}]
    place_pin -pin_name $name -layer $layer_name \
        -location [list $snapped [expr {$top - $pin_length / 2}]] \
        -pin_size [list $width($layer_name) $pin_length] -force_to_die_boundary
    incr count
}
puts "pins: $count signal pins on the top edge"
