# SRAM clocks, then timing repair against the built tree

set block [ord::get_db_block]

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# SRAM clock branch
# The register leaves lie 46 to 94 um from the banks' clock pins, which sit
# at the bottom of the pin channels. Hung straight on a leaf, a bank was
# clocked 35 to 80 ps after the registers, and each of the 556 bank inputs
# would have needed that much more hold delay. Each pin channel therefore
# gets a buffer beside its two clock pins, fed by one trunk buffer from the
# net that the register tree's root drives. The banks then see the clock
# within 10 ps of the registers' mean arrival.
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_net [$block findNet clk_core_regs]
if {$root_net eq "NULL"} {
    error "post_cts: the register tree has no net clk_core_regs"
}
lassign [[driver_inst $root_net] getLocation] root_x root_y

set trunk [odb::dbInst_create $block $buffer sram_clock_trunk]
$trunk setLocation $root_x $root_y
$trunk setPlacementStatus PLACED
[$trunk findITerm A] connect $root_net
set trunk_net [odb::dbNet_create $block sram_clock_feed]
$trunk_net setSigType CLOCK
[$trunk findITerm Y] connect $trunk_net

set pins {}
foreach name $::sram_clock_pins {
    set iterm [[$block findInst $name] findITerm clk]
    set box [$iterm getBBox]
    lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channels {}
set channel {}
foreach pin [lsort -integer -index 1 $pins] {
    if {[llength $channel] && [lindex $pin 1] - [lindex $channel end 1] > 30 * $dbu} {
        lappend channels $channel
        set channel {}
    }
    lappend channel $pin
}
lappend channels $channel

set index 0
foreach channel $channels {
    set x 0
    set y 0
    foreach pin $channel {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    set x [expr {$x / [llength $channel]}]
    set y [expr {$y / [llength $channel]}]
    set leaf [odb::dbInst_create $block $buffer sram_clock_leaf_$index]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    set leaf_net [odb::dbNet_create $block sram_clock_pair_$index]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    foreach pin $channel {
        [lindex $pin 0] connect $leaf_net
    }
    puts [format "post_cts: SRAM clock leaf %d at (%.1f, %.1f) drives %d banks" $index \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $channel]]
    incr index
}
global_connect
detailed_placement

# Port budgets count from the mean clock arrival at the tile's registers,
# which exists only now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(MXU_TILE_SDC)
estimate_parasitics -placement

# Tree figures before repair: register clock latency at each corner
set report [open $::env(REPORTS_DIR)/4_clock_tree.txt w]
lassign [::clock_arrival::measure clk_core] name pins means
set latencies {}
dict for {pin corners} $pins {
    dict for {corner time} $corners {
        dict lappend latencies $corner $time
    }
}
dict for {corner times} $latencies {
    set times [lsort -real $times]
    puts $report [format "%s: %d registers, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" \
        $corner [llength $times] [expr {[lindex $times 0] * 1e12}] [expr {[dict get $means $corner] * 1e12}] \
        [expr {[lindex $times end] * 1e12}] [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
}
foreach name $::sram_clock_pins {
    set pin [get_pins $name/clk]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {corner time} [dict get $arrivals clk_core] {
        puts $report [format "%s/clk: %s %.1f ps" $name $corner [expr {$time * 1e12}]]
    }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_clock_tree.txt]

repair_timing_helper
detailed_placement
check_placement -verbose
