# Timing ECO on the routed top
#
# The routed top of run cluster_006 left test_mode without a buffer tree
# (2.2 ns of slew at the clock-stop gates), missed setup by 30 ps from
# res_ready into the output stage's 264 load enables in the flow's final
# report, and after global routing about 40 endpoints at the merge stages
# held -7 ps at the fast corner. Those
# hold paths come from the tile outputs through the clamps, and the same
# clamps carry the clamp enable's path, whose setup slack left no room for
# the flow's 10 ps hold margin. Here the routed database is repaired on its
# extracted parasitics, setup first and then hold to a 2 ps margin; new and
# resized cells are legalised with every other cell locked, and only the
# nets that they touch are routed again. The stage starts from a copy of
# the final database (6_0_pre_eco) and writes 6_1_fill.odb again, from
# which the flow's final report and GDS follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_pre_eco.odb 6_0_pre_eco.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(MXU_CLUSTER_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_pre_eco.spef
}
puts "eco: before"
report_worst_slack -min
report_worst_slack -max

# Fillers out, every placed cell locked
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set known {}
foreach inst [$block getInsts] {
    dict set known [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Test pin trees, on placement estimates, then the extracted parasitics
# again for the repair
estimate_parasitics -placement
source [file join [file dirname [info script]] test_pin_trees.tcl]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_pre_eco.spef
}

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 1 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
}

# New and resized cells, and the nets whose pins they changed. Resized
# cells are unlocked so that the legaliser can fit them.
set added {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] && [dict get $known $name] eq [[$inst getMaster] getName]} continue
    if {[dict exists $known $name]} {
        $inst setPlacementStatus PLACED
    }
    lappend added $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [llength $added] cells added or resized, [dict size $touched] nets touched"
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
global_connect

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

puts "eco: after"
estimate_parasitics -global_routing
report_worst_slack -min
report_worst_slack -max

filler_placement $::env(FILL_CELLS)
source [file join [file dirname [info script]] clamp_supplies.tcl]
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The constraints are those of the routed database; write_sdc stopped on
# the reference pins of the port delays.
file copy -force $::env(RESULTS_DIR)/6_0_pre_eco.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
