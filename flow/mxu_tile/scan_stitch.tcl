# Four scan chains stitched by placement
#
# SDFH has only QN, so every chain inverts at each flop, which the scan
# patterns must allow for. Port buffers are in place by now, so the chain
# ends connect behind them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# A synchronizer's first stage may not end a chain, or the crossing check
# sees the scan path as a second source. mxu_sync names it first_stage.
set first_stage_pattern {*first_stage*}
set port_buffer_master BUFx4_ASAP7_75t_L

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The net behind an input port's buffers, where the chain starts
proc chain_start_net {block port} {
    set net [[$block findBTerm $port] getNet]
    while 1 {
        set loads [$net getITerms]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set next [[output_iterm [[lindex $loads 0] getInst]] getNet]
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# A port without a buffer of its own gets one beside its pin, inside the
# core, so that the chain's first or last flop never loads the port net.
proc port_buffer {block port master} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {round(2.0 * $dbu)}]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $margin, min([$box xMin], [$core xMax] - $margin))}]
    set y [expr {max([$core yMin] + $margin, min([$box yMin], [$core yMax] - $margin))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ _ ] {}} $port]_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: $port had no port buffer, [$buffer getName] added"
    return $buffer
}

# The net where a chain starts: behind the input port's buffers, or behind a
# new one
proc buffered_start_net {block port master} {
    set net [chain_start_net $block $port]
    if {$net ne [[$block findBTerm $port] getNet]} {
        return $net
    }
    set buffer [port_buffer $block $port $master]
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block [$buffer getName]_out]
    [$buffer findITerm Y] connect $buffered
    return $buffered
}

# The pin at the far end of an output port's buffers, which the last
# flop drives (a buffer input or the port itself)
proc chain_end_pin {block port} {
    set pin [$block findBTerm $port]
    while 1 {
        set net [$pin getNet]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return $pin
        }
        foreach iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                set pin $iterm
            }
        }
    }
}

# Scan flops with their centres and their clock branch, which is the net
# on CLK (clk_core itself or the output of one of the RTL's clock gates)
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [[[$inst findITerm CLK] getNet] getName]]
    }
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan: only $total scan flops"
}

# Every chain must be on clk_core alone
set clocked [llength [all_registers -clock clk_core -edge_triggered]]
set registers [llength [all_registers -edge_triggered]]
if {$clocked != $registers} {
    error "scan: [expr {$registers - $clocked}] registers are not on clk_core"
}

# Chains
# The tree balances the gated branches against the free one only coarsely,
# so a shift path between branches needs hold buffers. The flops are
# therefore taken branch by branch, branches ordered west to east by their
# centre, and each branch walked in bands of 5.4 um with alternating
# direction. The sequence is then cut into four chains that differ by one
# flop at most, and only the few steps from one branch to the next cross
# the tree.
set branches {}
set branch_of {}
foreach flop $flops {
    dict lappend branches [lindex $flop 3] $flop
    dict set branch_of [[lindex $flop 0] getName] [lindex $flop 3]
}
set centres {}
dict for {branch members} $branches {
    set sum 0.0
    foreach flop $members {
        set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend centres [list $branch [expr {$sum / [llength $members]}]]
}
set sequence {}
foreach entry [lsort -real -index 1 $centres] {
    set walk {}
    foreach flop [dict get $branches [lindex $entry 0]] {
        lassign $flop inst x y
        set band [expr {int($y / 5.4)}]
        lappend walk [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    }
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $walk]] {
        lappend sequence [lindex $flop 0]
    }
}

set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set order [lrange $sequence $start [expr {$start + $size - 1}]]
    incr start $size

    set last [lindex $order end]
    if {[string match $first_stage_pattern [$last getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }
    lappend chains $order
}

# Stitch
set chain 0
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach order $chains {
    set previous [buffered_start_net $block scan_in\[$chain\] $port_buffer_master]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
    }

    # The port end was tied low in the netlist, and its tie cell goes. A
    # port without a buffer gets one, because the last flop's net also
    # feeds logic.
    set end [chain_end_pin $block scan_out\[$chain\]]
    set old [$end getNet]
    if {[string match *dbBTerm $end]} {
        set buffer [port_buffer $block scan_out\[$chain\] $port_buffer_master]
        foreach iterm [$old getITerms] {
            $iterm disconnect
            if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        [$buffer findITerm Y] connect $old
        [$buffer findITerm A] connect $previous
    } else {
        $end disconnect
        $end connect $previous
        foreach iterm [$old getITerms] {
            if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    set crossings 0
    set branch ""
    puts $report "chain $chain length [llength $order]"
    foreach inst $order {
        set next [dict get $branch_of [$inst getName]]
        if {$branch ne "" && $next ne $branch} {
            incr crossings
        }
        set branch $next
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain, [llength $order] flops, $crossings branch crossings, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    incr chain
}
close $report
