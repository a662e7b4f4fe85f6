# Clock figures of the top at one corner: insertion, skew, slew, clock cells and power
#   FIG_ODB=4_cts.odb FIG_CORNER=slow FIG_NAME=run openroad -exit -no_init scripts/measure/clock_figures.tcl
set corner $::env(FIG_CORNER)
set code [dict get {slow SS typ TT fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
set tile_lib build/orfs/mxu_tile/results/asap7/mxu_tile/base/mxu_tile_${corner}.lib
read_liberty $tile_lib
read_db $::env(FIG_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source constraints/mxu_cluster.func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set tag "$::env(FIG_NAME) $corner"

proc stats {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "min %.1f mean %.1f max %.1f spread %.1f (n=%d)" [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}] [llength $values]]
}

# top registers
foreach clock {clk_core clk_fab} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts "FIG $tag: $clock register insertion [stats $arrivals]"
}
puts [format "FIG $tag: clk_core mean_clock_arrival %.1f" [mean_clock_arrival clk_core]]

# tile gates, tile pins, tile flops
set text [read [set channel [open $tile_lib]]]
close $channel
regexp {timing_type : min_clock_tree_path;[^"]*"([-0-9.]+)"} $text -> internal_min
regexp {timing_type : max_clock_tree_path;[^"]*"([-0-9.]+)"} $text -> internal_max
set gates {}
set pins {}
set flops_min {}
set flops_max {}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "mxu_tile"} continue
    set name [$tile getName]
    set pin [get_pins $name/clk_core]
    set arrival [get_property $pin arrival_max_rise]
    lappend pins $arrival
    lappend flops_min [expr {$arrival + $internal_min}]
    lappend flops_max [expr {$arrival + $internal_max}]
    foreach iterm [[[$tile findITerm clk_core] getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend gates [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        }
    }
}
puts "FIG $tag: gate CLK arrival [stats $gates]"
puts "FIG $tag: tile clk_core pin arrival [stats $pins]"
puts [format "FIG $tag: tile internal %.1f to %.1f; tile flops earliest %.1f latest %.1f" $internal_min $internal_max \
    [tcl::mathfunc::min {*}$flops_min] [tcl::mathfunc::max {*}$flops_max]]

# clock network walk: buffers by origin and worst slew at every clock pin
set counts {}
set worst {register 0.0 tile 0.0 buffer 0.0}
set worst_pin {register - tile - buffer -}
set frontier [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_fab] getNet]]
set seen {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        set master [[$inst getMaster] getName]
        if {$master eq "mxu_tile"} {
            set class tile
        } elseif {[regexp {^(BUF|INV|HB|ICG)} $master]} {
            set class buffer
        } else {
            set class register
        }
        if {$slew > [dict get $worst $class]} {
            dict set worst $class $slew
            dict set worst_pin $class [$inst getName]/[[$iterm getMTerm] getName]
        }
        if {![regexp {^(BUF|INV|HB|ICG)} $master]} continue
        set output NULL
        foreach other [$inst getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT"} {set output [$other getNet]}
        }
        set name [$inst getName]
        if {[string match ICG* $master]} {
            set kind gate
        } elseif {$output eq "NULL"} {
            set kind "dummy load"
        } elseif {[string match *_trim_* $name]} {
            set kind "trunk trim"
        } elseif {[string match clock_trunk_* $name]} {
            set kind trunk
        } elseif {[string match clock_leaf_* $name]} {
            set kind "leaf chain"
        } elseif {[string match clock_balance_* $name]} {
            set kind balance
        } else {
            set kind "tree builder"
        }
        dict incr counts $kind
        if {$output ne "NULL" && ![dict exists $seen [$output getName]]} {
            dict set seen [$output getName] 1
            lappend frontier $output
        }
    }
}
puts "FIG $tag: clock cells $counts"
foreach class {register tile buffer} {
    puts [format "FIG $tag: worst clock slew at %s pins %.1f ps at %s" $class [dict get $worst $class] [dict get $worst_pin $class]]
}
puts -nonewline "FIG $tag: setup "
report_worst_slack -max -digits 1
puts -nonewline "FIG $tag: hold "
report_worst_slack -min -digits 1
puts -nonewline "FIG $tag: setup "
report_tns -max -digits 1
puts -nonewline "FIG $tag: hold "
report_tns -min -digits 1
report_clock_skew -digits 1
if {$corner eq "typ"} {
    report_power -digits 5
}
