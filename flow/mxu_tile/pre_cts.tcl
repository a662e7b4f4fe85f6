# Before the clock tree

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and above at about 19, so the builder is told so.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The builder puts the banks on the tree of the 25 clock gates, which ran
# 174 um of sink wire and clocked the banks far from the registers around
# them. Their clock pins leave the tree here and are hung on the register
# tree by the post-tree hook.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "pre_cts: [$inst getName]/clk has no net"
    }
    lappend ::sram_clock_pins [$inst getName]
    $iterm disconnect
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
