# CI checks on the placed tile: constraints, SRAM placement and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MXU_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set failures {}

# Constraints, one mode after the other
# Every warning while an SDC is read counts, since each one means that a
# name matched nothing or a command was refused. The functional mode must
# leave no endpoint unconstrained. In shift mode the clock gates are held
# open through SE, which OpenSTA times as a stopped clock, so there only the
# names are checked.
foreach sdc $::env(MXU_CHECK_SDC) {
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            lappend failures "[file tail $sdc]: $line"
        }
    }
    if {[string match *.func.sdc $sdc]} {
        set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
        foreach error $errors {
            lappend failures "[file tail $sdc]: [lindex $error 0] [lrange $error 1 5]"
        }
    }
}

# SRAM placement
# Each bank is fixed, inside the core, on the manufacturing grid, clear of
# the others, and in the orientation of the floorplan.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R180 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient]"
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name $box]
}
if {[llength $boxes] != 4} {
    lappend failures "[llength $boxes] macros placed, not 4"
}

# Supplies
# Every supply pin of every instance is on VDD or VSS, and the grid reaches
# all fixed instances (the SRAMs and taps) from the tile's M7 pins.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

foreach failure $failures {
    puts "CI FAIL $failure"
}
if {[llength $failures]} {
    puts "ci_check: [llength $failures] failures"
    exit 1
}
puts "ci_check: constraints, SRAM placement and supplies pass"
