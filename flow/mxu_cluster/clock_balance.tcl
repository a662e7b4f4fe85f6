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
# the tiles' mean meets the registers' mean within half a buffer. Last,
# smaller buffers trim what is left while each one brings the means
# closer. delay_ahead comes from clock_leaves.tcl, which runs first.
#
# Offsets are the mean of the slow and the fast corner. The trunk's long
# wires scale less from slow to fast than the tiles' gate-dominated trees,
# so tiles balanced at the slow corner alone came out 19 ps early at the
# fast one (run cluster_007, with -1 to -3 ps at the slow corner), and
# hold at the fast corner then missed on the tiles' result outputs into the
# merge stages. At the mean, each corner is off by about half that shift,
# setup at the slow one on the same paths and hold at the fast one.
# Arrivals are taken midway between early and late, as the SDC's mean
# register arrival is.

set block [ord::get_db_block]
set buffer_cell BUFx24_ASAP7_75t_L
set step 24.0
set trim_cell BUFx2_ASAP7_75t_L
set trim_within 3.0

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
set fast_view [lsearch -inline -glob $::env(FAST_LIB_FILES) *mxu_tile_fast.lib]
if {$fast_view eq ""} {
    error "clock balance: no fast view of the tile in FAST_LIB_FILES"
}
set internal {}
foreach {corner view} [list slow $::env(MXU_TILE_SLOW_LIB) fast $fast_view] {
    lassign [clock_tree_path $view] internal_min internal_max
    dict set internal $corner [expr {($internal_min + $internal_max) / 2.0}]
}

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

# {tile {corner offset}}: how early each tile's flops see the clock against
# the top's mean register arrival, in ps, at the slow and the fast corner
proc corner_offsets {gates internal} {
    estimate_parasitics -placement
    set offsets {}
    foreach corner {slow fast} {
        set top [mean_clock_arrival clk_core $corner]
        dict for {tile gate} $gates {
            set pin [get_pins [$tile getName]/clk_core]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            if {![dict exists $times clk_core $corner]} {
                error "clock balance: no $corner arrival of clk_core at [$tile getName]"
            }
            set arrival [sta::time_sta_ui [dict get $times clk_core $corner]]
            dict set offsets $tile $corner [expr {$top - $arrival - [dict get $internal $corner]}]
        }
    }
    return $offsets
}

# {tile offset}: the mean of the two corners
proc tile_offsets {gates internal} {
    set ::corner_offsets [corner_offsets $gates $internal]
    set offsets {}
    dict for {tile corners} $::corner_offsets {
        dict set offsets $tile [expr {([dict get $corners slow] + [dict get $corners fast]) / 2.0}]
    }
    return $offsets
}

# Takes out a buffer that delay_ahead put in, named by the input that
# delay_ahead returned: its loads go back to its input net. insert_buffer
# appends a number to the name it is given, so the name is not searched.
proc undo_delay {root} {
    set inst [$root getInst]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc mean_offset {offsets} {
    return [expr {[tcl::mathop::+ {*}[dict values $offsets]] / [dict size $offsets]}]
}

# Single tiles, up to the latest one
set offsets [tile_offsets $gates $internal]
puts [format "clock balance: tile view %.1f and %.1f ps inside at slow and fast, top registers %.1f and %.1f ps, tiles %.1f ps early on average" \
    [dict get $internal slow] [dict get $internal fast] [mean_clock_arrival clk_core slow] [mean_clock_arrival clk_core fast] \
    [mean_offset $offsets]]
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

# Trim with smaller buffers, each kept only if it brings the means closer
for {set round 0} {$round < 4} {incr round} {
    set offset [mean_offset $offsets]
    if {abs($offset) <= $trim_within} break
    set name clock_balance_trim_$round
    if {$offset > 0} {
        set roots [list [delay_ahead $block $trim_cell $gate_roots $name]]
    } else {
        set roots [list [delay_ahead $block $trim_cell $register_roots $name]]
    }
    set trimmed [tile_offsets $gates $internal]
    if {abs([mean_offset $trimmed]) >= abs($offset)} {
        undo_delay [lindex $roots 0]
        set offsets [tile_offsets $gates $internal]
        puts [format "clock balance: trim buffer taken out again (%.1f ps against %.1f ps)" [mean_offset $trimmed] $offset]
        break
    }
    if {$offset > 0} { set gate_roots $roots } else { set register_roots $roots }
    set offsets $trimmed
    incr added
}

dict for {tile offset} $offsets {
    puts [format "clock balance: %s flops %.1f ps from the top's mean (slow %.1f ps, fast %.1f ps)" [$tile getName] [expr {-$offset}] \
        [expr {-[dict get $::corner_offsets $tile slow]}] [expr {-[dict get $::corner_offsets $tile fast]}]]
}
puts "clock balance: $added buffers added"
