# Tile utilization: cells, taps and macros over the core, as the floorplan was sized

set odb $::env(MEASURE_ODB)
if {![file exists $odb]} {
    puts "FAIL measure_tile_utilization: missing $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Fillers and decaps are left out; taps and macros count.
set used 0.0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr counted
}

# The outline was sized for 54%; the floorplan check allows 3 points either way.
set target 54.0
set band 3.0
set percent [expr {100.0 * $used / $core_area}]
set verdict [expr {abs($percent - $target) <= $band ? "PASS" : "FAIL"}]
puts [format "%s measure_tile_utilization: %.1f%% (%d instances, %.0f of %.0f um2; target %.0f%% +- %.0f)" \
    $verdict $percent $counted $used $core_area $target $band]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
