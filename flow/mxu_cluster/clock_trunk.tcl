# Clock trunk of clk_core, placed by hand ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_cell BUFx24_ASAP7_75t_L

# Floorplan boxes
# The spine is the band between the two tile rows. The clock enters on the
# south edge and comes up the channel between the two south tiles on either
# side of its pin.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_middle [expr {[$die yCenter] / double($dbu)}]
set tiles {}
set spine_low 0.0
set spine_high [expr {[$die yMax] / double($dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    lappend tiles $inst
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $die_middle} {
        set spine_low [expr {max($spine_low, [$box yMax] / double($dbu))}]
    } else {
        set spine_high [expr {min($spine_high, [$box yMin] / double($dbu))}]
    }
}
set spine_y [expr {($spine_low + $spine_high) / 2.0}]

set port [$block findBTerm clk_core]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]
set gap_low 0.0
set gap_high [expr {[$die xMax] / double($dbu)}]
foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box yMax] / double($dbu) > $die_middle} continue
    set west_edge [expr {[$box xMin] / double($dbu)}]
    set east_edge [expr {[$box xMax] / double($dbu)}]
    if {$east_edge <= $port_x} {
        set gap_low [expr {max($gap_low, $east_edge)}]
    } elseif {$west_edge >= $port_x} {
        set gap_high [expr {min($gap_high, $west_edge)}]
    } else {
        error "clock trunk: the clock pin lies under [$tile getName]"
    }
}
set channel_x [expr {($gap_low + $gap_high) / 2.0}]

# Keep-outs in the spine
# A node that falls on the monitor's keep-out moves to the free band
# between the keep-out and the tile row on its nearer side.
set ::trunk_keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::trunk_keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set ::trunk_spine [list $spine_low $spine_high]

# Trunk line
# Nodes above the taps run along one line that clears every keep-out, so
# that a detour around the monitor is the same on every branch.
set trunk_y $spine_y
foreach keepout $::trunk_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < $spine_y && $y1 > $spine_y} {
        if {$spine_high - $y1 >= $y0 - $spine_low} {
            set trunk_y [expr {($y1 + $spine_high) / 2.0}]
        } else {
            set trunk_y [expr {($spine_low + $y0) / 2.0}]
        }
    }
}

proc trunk_spot {x y} {
    set margin 3.0
    lassign $::trunk_spine low high
    foreach keepout $::trunk_keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x < $x0 - $margin || $x > $x1 + $margin || $y < $y0 - $margin || $y > $y1 + $margin} continue
        if {$y - $y0 < $y1 - $y} {
            set y [expr {($low + $y0) / 2.0}]
        } else {
            set y [expr {($y1 + $high) / 2.0}]
        }
    }
    return [list $x $y]
}

# One trunk buffer at a point, driven from the given net; returns its output
# net. A segment longer than the longest that a buffer drives within the
# slew limit gets repeaters at equal spacing, named after the buffer.
set ::trunk_segment 70.0
set ::trunk_nets {}
set ::trunk_points [dict create [$port_net getName] [list $port_x $port_y]]

proc trunk_buffer {name x y input} {
    lassign [dict get $::trunk_points [$input getName]] from_x from_y
    set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
    set repeaters [expr {int(ceil($length / $::trunk_segment)) - 1}]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set input [trunk_place ${name}_repeater_$index [expr {$from_x + $fraction * ($x - $from_x)}] \
            [expr {$from_y + $fraction * ($y - $from_y)}] $input]
    }
    return [trunk_place $name $x $y $input]
}

proc trunk_place {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_inst -name $name -location [trunk_spot $x $y] -status PLACED
    lappend ::trunk_nets $net
    dict set ::trunk_points [$net getName] [list $x $y]
    return $net
}

# Binary trunk over a sorted list of tap positions on one line. Each node
# sits halfway between the outer taps of its half, so both halves see the
# same wire length. Returns {x net} for every tap.
proc trunk_branch {prefix level index input positions y tap_y} {
    set x [expr {([lindex $positions 0] + [lindex $positions end]) / 2.0}]
    if {[llength $positions] == 1} {
        return [list $x [trunk_buffer ${prefix}_${level}_${index} $x $tap_y $input]]
    }
    set net [trunk_buffer ${prefix}_${level}_${index} $x $y $input]
    set half [expr {[llength $positions] / 2}]
    incr level
    return [concat \
        [trunk_branch $prefix $level [expr {2 * $index}] $net [lrange $positions 0 $half-1] $y $tap_y] \
        [trunk_branch $prefix $level [expr {2 * $index + 1}] $net [lrange $positions $half end] $y $tap_y]]
}

# Sinks
# The clock-stop gates are found from the tile clock pins that they drive.
# Every other load of the port is a register of the top.
set gates {}
foreach tile $tiles {
    foreach iterm [[[$tile findITerm clk_core] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lassign [[$tile findITerm clk_core] getAvgXY] found x y
            dict lappend gates [expr {round($x / double($dbu))}] [[$iterm getInst] findITerm CLK]
        }
    }
}
set gate_pins [concat {*}[dict values $gates]]
set spine_registers {}
set south_registers {}
foreach iterm [$port_net getITerms] {
    if {$iterm in $gate_pins} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$y >= $spine_low && $y <= $spine_high} {
        lappend spine_registers [list $iterm $x]
    } elseif {$y < $spine_low} {
        lappend south_registers [list $iterm $x $y]
    } else {
        error "clock trunk: register [[$iterm getInst] getName] lies north of the spine"
    }
}
foreach iterm [$port_net getITerms] {
    $iterm disconnect
}

# Port to spine
# The port's own driver is weak, so the first buffer stands at the pin.
# Repeaters carry the clock up the channel to the root in the spine.
set net [trunk_buffer clock_trunk_port $channel_x [expr {$port_y + 4.0}] $port_net]
set net [trunk_buffer clock_trunk_channel $channel_x [expr {($port_y + $spine_y) / 2.0}] $net]
set root [trunk_buffer clock_trunk_root $channel_x $spine_y $net]

# Register trunk
# An H-tree along the spine with eight taps, at an eighth of the die width
# apart. Each register goes to the nearest tap, and the tree builder makes
# the local tree below every tap.
set quarter [expr {$die_width / 4.0}]
set taps {}
foreach west_east {-1 1} {
    foreach outer {-1 1} {
        foreach inner {-1 1} {
            lappend taps [expr {$channel_x + $west_east * $quarter + $outer * $quarter / 2.0 + $inner * $quarter / 4.0}]
        }
    }
}
set taps [lsort -real $taps]
set tap_nets [concat \
    [trunk_branch clock_trunk_spine 1 0 $root [lrange $taps 0 3] $trunk_y $spine_y] \
    [trunk_branch clock_trunk_spine 1 1 $root [lrange $taps 4 7] $trunk_y $spine_y]]
set ::trunk_taps {}
foreach entry $spine_registers {
    lassign $entry iterm x
    set best {}
    foreach {tap_x tap_net} $tap_nets {
        if {$best eq {} || abs($x - $tap_x) < $nearest} {
            set best $tap_net
            set nearest [expr {abs($x - $tap_x)}]
        }
    }
    $iterm connect $best
    dict lappend ::trunk_taps [$best getName] [[$iterm getInst] getName]
}

# South-edge registers
# The synchronizers and the sequencer's port registers sit at the foot of
# the channel. They get their own tap, fed back down the channel from the
# root through as many buffers as a spine tap has behind the root.
if {[llength $south_registers]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $south_registers {
        lassign $entry iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set south_x [expr {$sum_x / [llength $south_registers]}]
    set south_y [expr {$sum_y / [llength $south_registers]}]

    set depth 0
    set net [lindex $tap_nets 1]
    while {$net ne $root} {
        set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        incr depth
    }
    set net $root
    for {set stage 1} {$stage < $depth} {incr stage} {
        set net [trunk_place clock_trunk_south_$stage $channel_x [expr {$spine_y - $stage * ($spine_y - $south_y) / $depth}] $net]
    }
    set net [trunk_place clock_trunk_south_$depth $south_x $south_y $net]
    foreach entry $south_registers {
        [lindex $entry 0] connect $net
        dict lappend ::trunk_taps [$net getName] [[[lindex $entry 0] getInst] getName]
    }
}

# Tile trunk
# The clock-stop gates sit in pairs, north and south, under each tile
# column's clock pin. A separate tree from the root reaches every pair over
# the same length, so the balance after the tree builder only has to move
# the tiles as a whole against the registers.
set columns [lsort -real [dict keys $gates]]
foreach {column_x column_net} [trunk_branch clock_trunk_tile 1 0 $root $columns $trunk_y $spine_y] {
    foreach pin [dict get $gates [expr {round($column_x)}]] {
        $pin connect $column_net
    }
}

# Trunk wires
# Double spacing keeps the long segments' coupling down once routed. The
# kit forbids widths that are an even multiple of the minimum (M4.W.3,
# M5.W.3, M6.W.3), and double-width jogs also broke the rectangle-only rule
# that the router could not mend (run cluster_007), so the width stays the
# default. The tree builder's own nets keep its default rule.
create_ndr -name clock_trunk -spacing {*2}
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Local trees
# Only the taps and the fabric clock are listed, so the trunk is not
# buffered again. The gates' nets are left out on purpose: each drives a
# single tile pin.
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [concat [dict keys $::trunk_taps] clk_fab]]
puts [format "clock trunk: %d buffers, %d register taps, %d spine and %d south registers, %d gates in %d columns" \
    [llength $::trunk_nets] [dict size $::trunk_taps] [llength $spine_registers] [llength $south_registers] \
    [llength $gate_pins] [llength $columns]]

# Taps trimmed after the tree builder
# Taps with fewer registers get shallower local trees. The early ones get
# buffers ahead of their tap buffer, up to the latest tap, at the slow
# corner. The first round takes a buffer's delay high and rounds down,
# because a tap that comes out late cannot be undone.
proc trim_trunk_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step 30.0
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        foreach pin [all_registers -clock clk_core -clock_pins] {
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            dict set arrival $name [get_property $pin arrival_max_rise]
        }
        set means {}
        dict for {tap names} $::trunk_taps {
            set sum 0.0
            foreach name $names {
                set sum [expr {$sum + [dict get $arrival $name]}]
            }
            dict set means $tap [expr {$sum / [llength $names]}]
        }
        set late [tcl::mathfunc::max {*}[dict values $means]]
        set early [tcl::mathfunc::min {*}[dict values $means]]
        if {$round == 0} {
            set target $late
        }

        # measured delay of one trim buffer in the last round
        if {$round > 0} {
            set gained 0.0
            set chains 0
            dict for {tap count} $counts {
                set gained [expr {$gained + ([dict get $means $tap] - [dict get $previous $tap]) / $count}]
                incr chains
            }
            if {$chains} {
                set step [expr {max(10.0, $gained / $chains)}]
            }
        }
        puts [format "clock trunk: round %d, %.1f ps a buffer, tap means %.1f to %.1f ps" $round $step $early $late]
        set inserted 0
        set counts {}
        dict for {tap mean} $means {
            set count [expr {int(floor(($target - $mean) / $step + 0.25))}]
            regsub {_net$} $tap {} driver
            if {$count > 0} {
                dict set counts $tap $count
            }
            for {set index 0} {$index < $count} {incr index} {
                set input [get_nets -of_objects [get_pins $driver/A]]
                lassign [[$block findInst $driver] getLocation] x y
                insert_buffer -buffer_cell $::trunk_cell -net $input -load_pins [get_pins $driver/A] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name ${driver}_trim_$added -net_name ${driver}_trim_${added}_net
                incr added
                incr inserted
            }
        }
        if {!$inserted} break
        set previous $means
    }
    puts "clock trunk: $added trim buffers added"
}
