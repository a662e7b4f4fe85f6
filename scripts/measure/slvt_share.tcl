# Share of SLVT cells at one level of the hierarchy

set odb $::env(MEASURE_ODB)
set level $::env(MEASURE_LEVEL)
set key measure_slvt_share_$level
if {![file exists $odb]} {
    puts "FAIL $key: missing $odb"
    exit 1
}
read_db $odb

# Standard cells with a signal pin count; taps, fillers, decaps, tiles and
# SRAMs do not.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL $key: no standard cells in $odb"
    exit 1
}
set limit 25.0
set percent [expr {100.0 * $slvt / $cells}]
set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s: %.2f%% (%d of %d cells; at most %.0f%%)" $verdict $key $percent $slvt $cells $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
