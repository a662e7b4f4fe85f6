# Clamps on the tile outputs stay as drawn
#
# Every tile output feeds exactly one AND gate of the top, its clamp. Repair
# must neither remove nor resize a clamp, and no buffer may go between a
# tile output and its clamp, because that buffer would sit on VDD_AON with
# a floating input while the tiles are off. A dont_touch clamp also refuses
# a new driver on its enable pin, so the enable's buffer tree is built here,
# before repair sees the net.

set block [ord::get_db_block]
set db [ord::get_db]

# Clamps of each tile, in the order of the tile pins along its edge
set clamps {}
set tile_outputs 0
set strays {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    set along {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr tile_outputs
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getInst] ne $inst} {lappend loads $load}
        }
        if {[llength $loads] != 1 || ![string match AND2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            lappend strays "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        set pin_box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        lappend along [list [[lindex $loads 0] getInst] [$pin_box xMin] [lindex $loads 0]]
    }
    dict set clamps $inst [lsort -integer -index 1 $along]
}
if {[llength $strays]} {
    error "clamps: [llength $strays] tile outputs do not feed a single AND2 clamp, first [lrange $strays 0 4]"
}

# The enable, the other input of every clamp
set enable_nets {}
dict for {tile entries} $clamps {
    foreach entry $entries {
        set clamp [lindex $entry 0]
        set data_net [[lindex $entry 2] getNet]
        foreach iterm [$clamp getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne $data_net} {
                set enable [$iterm getNet]
                if {$enable ni $enable_nets} {lappend enable_nets $enable}
            }
        }
    }
}
if {[llength $enable_nets] != 1} {
    error "clamps: expected one enable net, found [llength $enable_nets]"
}
set enable [lindex $enable_nets 0]

# Enable tree
# The enable's own driver feeds one BUFx12f for each tile, and that feeds
# one BUFx4f for every 34 clamps (eight groups of neighbouring pins for
# 268 outputs). A group then spans about 19 um of the tile's edge, which a
# BUFx4f drives with a short edge. These two levels are fixed like the
# clamps, nets included, because repair would otherwise try to buffer a net
# whose loads it may not touch and stop. Repair still builds the net from
# the driver to the eight tile buffers, which spans the spine.
set group_size 34
set tile_master [$db findMaster BUFx12f_ASAP7_75t_L]
set group_master [$db findMaster BUFx4f_ASAP7_75t_L]
set buffers 0
set fixed {}
dict for {tile entries} $clamps {
    regexp {(\d+)\D*$} [$tile getName] -> index
    set tile_net [odb::dbNet_create $block clamp_enable_tile$index]
    lappend fixed $tile_net
    set tile_buffer [odb::dbInst_create $block $tile_master clamp_enable_tile${index}_buffer]
    [$tile_buffer findITerm A] connect $enable
    [$tile_buffer findITerm Y] connect $tile_net
    incr buffers
    for {set first 0} {$first < [llength $entries]} {incr first $group_size} {
        set group [expr {$first / $group_size}]
        set group_net [odb::dbNet_create $block clamp_enable_tile${index}_group$group]
        set group_buffer [odb::dbInst_create $block $group_master clamp_enable_tile${index}_group${group}_buffer]
        [$group_buffer findITerm A] connect $tile_net
        [$group_buffer findITerm Y] connect $group_net
        lappend fixed $group_net $group_buffer
        incr buffers
        foreach entry [lrange $entries $first [expr {$first + $group_size - 1}]] {
            set clamp [lindex $entry 0]
            foreach iterm [$clamp getITerms] {
                if {[$iterm getNet] eq $enable} {
                    $iterm disconnect
                    $iterm connect $group_net
                }
            }
        }
    }
}

# Clamps, their input nets and the two lower levels of the tree are fixed
set count 0
dict for {tile entries} $clamps {
    foreach entry $entries {
        [lindex $entry 0] setDoNotTouch 1
        [[lindex $entry 2] getNet] setDoNotTouch 1
        incr count
    }
}
foreach object $fixed {
    $object setDoNotTouch 1
}
puts "clamps: $count clamps on $tile_outputs tile outputs set dont_touch, enable [$enable getName] through $buffers buffers"
