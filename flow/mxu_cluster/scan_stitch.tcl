# The top's two scan chains, stitched by placement
#
# Chain 8 holds the top's clk_core flops and chain 9 its clk_fab flops, so
# no chain mixes clock domains. Chains 0 to 7 run through the tiles and are
# wired in the RTL. SDFH has only QN, so a chain inverts at every flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# A synchronizer's first stage may not end a chain, or the crossing check
# sees the scan path as a second load. mxu_sync names it first_stage.
set first_stage_pattern {*first_stage*}
set port_buffer_master BUFx4_ASAP7_75t_L
set fab_end_pattern {*response_error*}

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

# The net behind an input port's buffers, where a chain starts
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

# The pin at the far end of an output port's buffers: a buffer input, or
# the port itself
proc chain_end_pin {block port} {
    set pin [$block findBTerm $port]
    while 1 {
        set driver NULL
        foreach iterm [[$pin getNet] getITerms] {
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

# Scan flops by clock
set domain [dict create]
foreach clock {clk_core clk_fab} {
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
        if {[dict exists $domain [$inst getName]]} {
            error "scan: [$inst getName] is clocked by both clocks"
        }
        dict set domain [$inst getName] $clock
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
        error "scan: [$inst getName] is on neither clock"
    }
}

# Order
# Both chains start and end at the centre channel, where the test pins are.
# A chain runs west along the south half of the spine and back along the
# north half, then east and back the same way. Within each leg it snakes
# through strips 10.8 um wide, so neighbours in the chain sit close.
proc leg_order {flops direction} {
    set strips {}
    foreach flop $flops {
        lassign $flop inst x y
        set strip [expr {int(floor($direction * $x / 10.8))}]
        lappend strips [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    set order {}
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $strips]] {
        lappend order [lindex $flop 0]
    }
    return $order
}

set chains [dict create clk_core {} clk_fab {}]
set places [dict create]
dict for {name clock} $domain {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set leg [expr {($x < $centre_x ? 0 : 2) + ($y < $centre_y ? 0 : 1)}]
    dict lappend places $clock,$leg [list [$block findInst $name] $x $y]
}
foreach clock {clk_core clk_fab} {
    set order {}
    foreach leg {0 1 2 3} direction {-1 1 1 -1} {
        if {[dict exists $places $clock,$leg]} {
            lappend order {*}[leg_order [dict get $places $clock,$leg] $direction]
        }
    }
    for {set turn 0} {$turn < [llength $order]} {incr turn} {
        set last [lindex $order end]
        if {![string match $first_stage_pattern [$last getName]]} break
        set order [linsert [lrange $order 0 end-1] 0 $last]
    }

    # The fabric chain ends on the slave's response_error register, which
    # the fabric reset sets, so scan_out[9] is known after a reset. Its last
    # flop was command data before, which has no reset.
    if {$clock eq "clk_fab"} {
        set index [lsearch -glob [lmap inst $order {$inst getName}] $fab_end_pattern]
        if {$index < 0} {
            error "scan: no flop matching $fab_end_pattern on clk_fab"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    dict set chains $clock $order
}

# Stitch
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
foreach chain {8 9} clock {clk_core clk_fab} {
    set order [dict get $chains $clock]
    if {![llength $order]} {
        error "scan: no scan flops on $clock for chain $chain"
    }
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

    # The port end was tied low in the netlist; its tie cell goes.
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

    puts $report "chain $chain $clock length [llength $order]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
close $report
