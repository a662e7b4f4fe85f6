# Channels between neighbouring tiles in each row of the cluster

set odb $::env(MEASURE_ODB)
if {![file exists $odb]} {
    puts "FAIL measure_channels: missing $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile" && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend tiles [list [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}]]
    }
}
if {[llength $tiles] != 8} {
    puts "FAIL measure_channels: [llength $tiles] placed tiles in $odb, expected 8"
    exit 1
}

# Rows by their lower edge, tiles west to east
set limit 12.0
set widest 0.0
set channels {}
foreach row [lsort -unique -real [lmap tile $tiles {lindex $tile 3}]] {
    set members [lsort -real -index 1 [lsearch -all -inline -real -index 3 $tiles $row]]
    for {set index 1} {$index < [llength $members]} {incr index} {
        set gap [expr {[lindex $members $index 1] - [lindex $members [expr {$index - 1}] 2]}]
        lappend channels [format %.2f $gap]
        set widest [expr {max($widest, $gap)}]
    }
}
if {[llength $channels] != 6} {
    puts "FAIL measure_channels: tiles are not in two rows of four ([llength $channels] channels)"
    exit 1
}
set verdict [expr {$widest <= $limit ? "PASS" : "FAIL"}]
puts [format "%s measure_channels: widest %.2f um (at most %.0f); channels %s um" $verdict $widest $limit [join $channels " "]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
