# Tile clocks balanced to the top's registers
#
# The tree builder puts the eight clock-stop gates on a tree of their own,
# the top's registers on another, and delays the register tree to match
# the gates plus the insertion delay that the tile view gives. It missed by
# 15 to 70 ps, and the outer tiles came out up to 40 ps behind the inner
# ones. Here a tile's flops are taken to see the clock at its pin plus the
# middle of the view's clock tree path. Each early tile first gets buffers
# ahead of its gate until it is within half a buffer of the latest tile,
# and then buffers go ahead of the root of whichever tree is early until
# the tiles' mean meets the registers' mean within half a buffer, all at
# the slow corner. delay_ahead comes from clock_leaves.tcl, which runs first.

set block [ord::get_db_block]
set buffer_cell BUFx24_ASAP7_75t_L
set step 24.0

# Middle of the tile view's clock tree path at the slow corner, in ps
proc clock_tree_path {file} {
    set text [read [set channel [open $file]]]
    close $channel
    set found {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;[^"]*"([-0-9.]+)"} $kind]
        if {![regexp $pattern $text -> value]} {
            error "clock balance: no ${kind}_clock_tree_path in $file"
        }
        lappend found $value
    }
    return $found
}
lassign [clock_tree_path $::env(MXU_TILE_SLOW_LIB)] internal_min internal_max
set internal [expr {($internal_min + $internal_max) / 2.0}]

# Tiles, their gates, and the port net that feeds both trees
set port_net [[$block findBTerm clk_core] getNet]
set gates {}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "mxu_tile"} continue
    foreach iterm [[[$tile findITerm clk_core] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            dict set gates $tile [$iterm getInst]
        }
    }
}

# The loads on a gate's clock path, from the port net down to the gate
proc path_loads {port_net gate} {
    set net [[$gate findITerm CLK] getNet]
    set loads [list [$gate findITerm CLK]]
    while {$net ne $port_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {set driver [$iterm getInst]}
        }
        if {$driver eq "NULL"} {
            error "clock balance: no path from [$gate getName] back to the clock port"
        }
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set load $iterm
            }
        }
        set loads [linsert $loads 0 $load]
        set net [$load getNet]
    }
    return $loads
}

proc tile_offsets {gates internal} {
    estimate_parasitics -placement
    set top [mean_clock_arrival clk_core slow]
    set offsets {}
    dict for {tile gate} $gates {
        set arrival [get_property [get_pins [$tile getName]/clk_core] arrival_max_rise]
        dict set offsets $tile [expr {$top - $arrival - $internal}]
    }
    return $offsets
}

proc mean_offset {offsets} {
    return [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
}

# Single tiles, up to the latest one
set offsets [tile_offsets $gates $internal]
puts [format "clock balance: tile view %.1f to %.1f ps inside, top registers %.1f ps, tiles %.1f ps early on average" \
    $internal_min $internal_max [mean_clock_arrival clk_core slow] [mean_offset $offsets]]
set added 0
dict for {tile gate} $gates {
    regexp {(\d+)\D*$} [$tile getName] -> index
    for {set round 0} {$round < 8} {incr round} {
        set latest [tcl::mathfunc::min {*}[dict values $offsets]]
        if {[dict get $offsets $tile] - $latest <= $step / 2.0} break
        delay_ahead $block $buffer_cell [list [$gate findITerm CLK]] clock_balance_tile${index}_$round
        incr added
        set offsets [tile_offsets $gates $internal]
    }
}

# Whole trees
# The gates' paths and the registers' part from one net, the first from the
# port that also feeds something off the gates' paths. The tree builder may
# put a single root buffer on the port net, so the search goes down from
# the port while the gates share one load and nothing else hangs there.
set on_path {}
dict for {tile gate} $gates {
    lappend on_path {*}[path_loads $port_net $gate]
}
set split $port_net
while 1 {
    set gate_roots {}
    set register_roots {}
    foreach iterm [$split getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {$iterm in $on_path} {
            lappend gate_roots $iterm
        } else {
            lappend register_roots $iterm
        }
    }
    if {[llength $register_roots] || [llength $gate_roots] != 1} break
    set next NULL
    foreach iterm [[[lindex $gate_roots 0] getInst] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {set next [$iterm getNet]}
    }
    if {$next eq "NULL"} break
    set split $next
}
if {![llength $register_roots]} {
    error "clock balance: the registers' tree does not part from the gates' below [$split getName]"
}
puts "clock balance: trees part at net [$split getName], [llength $gate_roots] toward the gates, [llength $register_roots] toward the registers"
for {set round 0} {$round < 40} {incr round} {
    set offset [mean_offset $offsets]
    if {abs($offset) <= $step / 2.0} break
    if {$offset > 0} {
        set gate_roots [list [delay_ahead $block $buffer_cell $gate_roots clock_balance_tiles_$round]]
    } else {
        set register_roots [list [delay_ahead $block $buffer_cell $register_roots clock_balance_registers_$round]]
    }
    incr added
    set offsets [tile_offsets $gates $internal]
}

dict for {tile offset} $offsets {
    puts [format "clock balance: %s flops %.1f ps from the top's mean" [$tile getName] [expr {-$offset}]]
}
puts "clock balance: $added buffers added"
