# Clock-stop gates beside the tile clock pins
#
# Each tile's clock-stop gate drives nothing but its tile's clock pin. The
# placer leaves it anywhere between the sequencer and the tile, and the
# gate's output then crosses up to 150 um of spine with no buffer, because
# the tree builder skips a net with a single sink. Each gate moves to
# the row just outside the tile's halo, under the pin, and detailed
# placement legalizes it there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(2.16 * $dbu)}]

set moved 0
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "mxu_tile"} continue
    set pin [$tile findITerm clk_core]
    set net [$pin getNet]
    set gate NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "clock gates: the clock pin of [$tile getName] is not driven by a clock gate"
    }

    lassign [$pin getAvgXY] found pin_x pin_y
    set box [$tile getBBox]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
        set y [expr {[$box yMax] + $halo}]
    } else {
        set y [expr {[$box yMin] - $halo - $height}]
    }
    $gate setLocation [expr {$pin_x - $width / 2}] $y
    $gate setPlacementStatus PLACED
    incr moved
}
puts "clock gates: $moved clock-stop gates moved to their tile clock pins"
