# Register leaves of the top's tree brought up to the latest leaf
#
# The top's registers lie in a 700 x 60 um spine, with a few at the south
# edge. The tree builder's H-tree over that strip clocked the spine's ends
# 130 to 190 ps after its middle (run cts5, slow corner), and hold repair
# then ran out of buffers. Each leaf buffer that is early gets a chain of
# delay buffers ahead of its input, sized from the mean latency of the
# registers it clocks, in a few rounds.

set block [ord::get_db_block]
set leaf_delay_cell BUFx4_ASAP7_75t_L

# A buffer ahead of the given loads of one net, placed at the first load;
# returns the new buffer's input, the next place to delay from
proc delay_ahead {block cell iterms name} {
    set first [lindex $iterms 0]
    lassign [$first getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach iterm $iterms {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $cell -net [get_nets [[$first getNet] getName]] -load_pins $pins \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net

    # The new buffer drives the loads now; its input is the next root.
    foreach iterm [[$first getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "clock balance: no buffer ahead of [[$first getInst] getName]"
}

# {leaf buffer instance} -> {mean latency in ps, registers}, slow corner
proc leaf_latencies {} {
    estimate_parasitics -placement
    set sums {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {set driver [$iterm getInst]}
        }
        if {$driver eq "NULL"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[dict exists $sums $driver]} {
            lassign [dict get $sums $driver] sum count
            dict set sums $driver [list [expr {$sum + $arrival}] [incr count]]
        } else {
            dict set sums $driver [list $arrival 1]
        }
    }
    return [dict map {driver entry} $sums {
        lassign $entry sum count
        list [expr {$sum / $count}] $count
    }]
}

proc leaf_spread {leaves} {
    set means [lsort -real [lmap {driver entry} $leaves {lindex $entry 0}]]
    return [list [lindex $means 0] [lindex $means end]]
}

set leaves [leaf_latencies]
lassign [leaf_spread $leaves] early late
puts [format "clock leaves: %d leaf buffers, means %.1f to %.1f ps" [dict size $leaves] $early $late]

# One buffer's delay is taken high at first and then measured, and chains
# are rounded down, because a leaf that comes out late cannot be undone.
# The target stays the latest leaf as built, so that a chain that comes out
# long does not pull the others after it.
set step 30.0
set added 0
set target $late
for {set round 0} {$round < 4} {incr round} {
    set before $leaves
    set inserted {}
    dict for {driver entry} $leaves {
        set deficit [expr {$target - [lindex $entry 0]}]
        set count [expr {int(floor($deficit / $step + 0.25))}]
        if {$count < 1} continue
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set input $iterm
            }
        }
        for {set index 0} {$index < $count} {incr index} {
            set input [delay_ahead $block $leaf_delay_cell [list $input] clock_leaf_${round}_${added}]
            incr added
        }
        dict set inserted $driver $count
    }
    if {![dict size $inserted]} break
    set leaves [leaf_latencies]

    # measured delay of one buffer in this round
    set gained 0.0
    set chains 0
    dict for {driver count} $inserted {
        if {![dict exists $leaves $driver]} continue
        set gained [expr {$gained + ([lindex [dict get $leaves $driver] 0] - [lindex [dict get $before $driver] 0]) / $count}]
        incr chains
    }
    if {$chains} {
        set step [expr {max(20.0, $gained / $chains)}]
    }
    lassign [leaf_spread $leaves] early late
    puts [format "clock leaves: round %d, %d chains, %.1f ps a buffer, means %.1f to %.1f ps" \
        $round [dict size $inserted] $step $early $late]
}
puts "clock leaves: $added buffers added"
