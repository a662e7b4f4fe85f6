# Netlist of a placed or routed database, for simulation before sign-off
# has written its own

set odb $::env(NETLIST_ODB)
set out $::env(NETLIST_OUT)
if {![file exists $odb]} {
    puts "missing $odb"
    exit 1
}
read_db $odb

# Taps, fillers and decaps carry no signal pin.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals 0
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $out
puts "netlist: $out"
