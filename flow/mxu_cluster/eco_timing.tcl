# Timing ECO on the routed top, one corner per session

source $::env(SCRIPTS_DIR)/util.tcl
set stage $::env(ECO_STAGE)
set results $::env(RESULTS_DIR)
set eco_odb $results/6_0_eco.odb
set nets_file $results/6_0_eco_nets.txt
set started [clock seconds]

proc touched_nets {} {
    set names {}
    if {[file exists $::nets_file]} {
        set channel [open $::nets_file]
        foreach line [split [read $channel] \n] {
            if {$line ne ""} { dict set names $line 1 }
        }
        close $channel
    }
    return $names
}

# Extracted parasitics without the touched nets, whose wires no longer
# match their pins. The names are compared without escapes.
proc read_extracted {} {
    set touched {}
    foreach name [dict keys [touched_nets]] {
        dict set touched [string map {\\ {}} $name] 1
    }
    set source [open $::results/6_0_pre_eco.spef]
    set filtered $::env(OBJECTS_DIR)/6_0_eco_$::stage.spef
    set sink [open $filtered w]
    set skip 0
    set dropped 0
    set indices {}
    while {[gets $source line] >= 0} {
        if {$skip} {
            if {[string match {\*END*} $line]} { set skip 0 }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            if {[dict exists $indices [lindex $line 1]]} {
                set skip 1
                incr dropped
                continue
            }
        } elseif {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
            if {[dict exists $touched [string map {\\ {}} $name]]} { dict set indices $index 1 }
        }
        puts $sink $line
    }
    close $source
    close $sink
    puts "eco: $dropped of [dict size $touched] touched nets left to estimates"
    read_spef $filtered
}

proc open_corner {corner sdc} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $lib
    }
    read_db $::eco_odb

    # Fillers out and every placed cell locked, before the parasitics are
    # estimated: a change of placement status afterwards leaves the
    # estimator with invalid nets, and the resizer then stops (EST-0104).
    remove_fillers
    lock_cells

    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    read_extracted
    # The port budgets count from the mean clock arrival, which the SDC
    # measures when it is read, so the parasitics must be in place first.
    set ::clock_tree_built 1
    source $sdc
    set_dont_use $::env(DONT_USE_CELLS)
}

proc lock_cells {} {
    set ::masters {}
    set ::pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set ::pins [$net getName] [net_pins $net]
    }
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

# New and resized cells are legalised, every other cell stays where it is.
# The touched nets are those of the changed cells and those whose pins
# changed, such as by a pin swap.
proc legalise_and_record {} {
    set block [ord::get_db_block]
    set changed 0
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name] && [dict get $::masters $name] eq [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $::pins $name] || [dict get $::pins $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    set channel [open $::nets_file a]
    foreach name [dict keys $touched] {
        puts $channel $name
    }
    close $channel
    puts "eco: $::stage: $changed cells added or resized, [dict size $touched] nets touched"
}

proc report_stage {label} {
    puts "eco: $::stage: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    puts "eco: hold endpoints [llength [sta::find_timing_paths -path_delay min -group_path_count 100000 -slack_max 0]]"
    puts "eco: setup endpoints [llength [sta::find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0]]"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc repair_hold {} {
    report_stage before
    # Sign-off's hold uncertainty is in the SDC. The margin covers the
    # difference between the placement estimate of a new net and its
    # routed wire.
    repair_timing -hold -hold_margin 4 -verbose
    legalise_and_record
    report_stage after
    write_db $::eco_odb
}

# Stages
# cluster.mk runs design, hold, setup, hold, shift and route, each in a
# session of its own on 6_0_eco.odb. With both corners in one session, the
# hold repair of run cluster_006 saw the fast corner's misses only in part,
# and sign-off times one corner at a time, so every timing stage loads
# exactly one corner. Each stage legalises its new and resized cells with
# every other cell locked, and adds the nets it changed to 6_0_eco_nets.txt,
# which the route stage reads.
set scripts [file dirname [info script]]
# Slew and capacitance margin of the design and setup stages, in percent
set ::eco_margin 15
set func_sdc $::env(MXU_CLUSTER_SDC)
set shift_sdc [file join [file dirname $func_sdc] mxu_cluster.shift.sdc]

switch $stage {
    design {
        open_corner slow $func_sdc
        report_stage before

        # Test pin trees, slew and capacitance
        # The margin covers the load that the reroute adds to untouched
        # neighbours: on run cluster_006 two nets grew from 26 to 32 fF and
        # passed 320 ps after a repair at 20%. It is no wider, because this
        # session reads the extracted wires, which the global route's 30%
        # margin does not: at 30% here, run cluster_007's ECO sped up 404
        # nets, and the hold repair after it added 1,407 buffers.
        set ::env(SLEW_MARGIN) $::eco_margin
        set ::env(CAP_MARGIN) $::eco_margin
        source [file join $scripts test_pin_trees.tcl]

        # Clock sinks at the far end of a long leaf wire
        # Sign-off holds every register clock pin to 60 ps at the typical
        # corner. A buffer halfway along the wire splits its RC in two. The
        # clock-stop gates are left alone, since their latency is balanced
        # against the tiles.
        set far {}
        foreach pin [get_pins */CLK] {
            if {![sta::is_clock $pin] || [get_property $pin slew_max] <= 55.0} continue
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            dict lappend far [get_full_name [get_nets -of_objects $pin]] $pin
        }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set count 0
        dict for {net_name sinks} $far {
            set x 0.0
            set y 0.0
            foreach sink $sinks {
                set box [[sta::sta_to_db_pin $sink] getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
            }
            set x [expr {$x / [llength $sinks]}]
            set y [expr {$y / [llength $sinks]}]
            foreach iterm [[sta::sta_to_db_net [get_nets -of_objects [lindex $sinks 0]]] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [$iterm getBBox]
                    set x [expr {($x + [$box xCenter]) / 2.0}]
                    set y [expr {($y + [$box yCenter]) / 2.0}]
                }
            }
            insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $sinks -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
                -buffer_name clock_slew_buffer_$count -net_name clock_slew_net_$count
            puts "eco: clock net $net_name, [llength $sinks] sinks behind clock_slew_buffer_$count"
            incr count
        }

        legalise_and_record

        # Nets that detailed routing left with violations are routed again
        # with the touched ones. A net created by the route stage carries no
        # non-default rule, which is what the trunk's wide nets need: their
        # double-width jogs broke the rectangle-only rule on M4 and M5.
        set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
        set drc_nets {}
        if {[file exists $drc_report]} {
            set channel [open $drc_report]
            foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
                if {$name ni {VDD_AON VDD_TILE VSS}} { dict set drc_nets $name 1 }
            }
            close $channel
        }
        set channel [open $nets_file a]
        set unknown 0
        foreach name [dict keys $drc_nets] {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                incr unknown
                continue
            }
            $net setNonDefaultRule NULL
            puts $channel $name
        }
        close $channel
        if {$unknown} {
            error "eco: $unknown nets of $drc_report are not in the database"
        }
        puts "eco: design: [dict size $drc_nets] nets with routing violations to route again"

        report_stage after
        write_db $eco_odb
    }
    hold {
        open_corner fast $func_sdc
        repair_hold
    }
    shift {
        open_corner fast $shift_sdc
        repair_hold
    }
    setup {
        open_corner slow $func_sdc
        report_stage before

        # Slew of the hold buffers' nets first, then setup. Buffer removal
        # is left out, since the buffers on these paths carry hold.
        repair_design -slew_margin $::eco_margin -cap_margin $::eco_margin -verbose
        repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal -verbose

        legalise_and_record
        report_stage after
        write_db $eco_odb
    }
    route {
        read_db $eco_odb
        set block [ord::get_db_block]
        # The global router gets the main flow's layers and adjustments.
        source [file join $scripts spine_layers.tcl]
        global_route -start_incremental

        # A net is routed again only if the global router sees it change,
        # and the changes were made in earlier sessions: taking a pin off
        # and putting it back left the old guides, and a new net is not
        # known to the router at all. The pins of each touched net are
        # therefore moved to a net created here, which takes the old name.
        # The kept clamps lose their dont_touch only while their pin moves.
        set count 0
        set gone 0
        foreach name [dict keys [touched_nets]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                incr gone
                continue
            }
            set fresh [odb::dbNet_create $block eco_route_net]
            $fresh setSigType [$net getSigType]
            if {[$net getNonDefaultRule] ne "NULL"} {
                $fresh setNonDefaultRule [$net getNonDefaultRule]
            }
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set kept_inst [$inst isDoNotTouch]
                $inst setDoNotTouch 0
                $iterm disconnect
                $iterm connect $fresh
                $inst setDoNotTouch $kept_inst
            }
            foreach bterm [$net getBTerms] {
                $bterm disconnect
                $bterm connect $fresh
            }
            odb::dbNet_destroy $net
            $fresh rename $name
            $fresh setDoNotTouch $kept
            incr count
        }
        global_route -end_incremental
        set unguided 0
        foreach name [dict keys [touched_nets]] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr unguided
            }
        }
        puts "eco: route: $count nets routed again, $gone removed since, $unguided without guides"
        if {$unguided} {
            error "eco: $unguided touched nets have no global route"
        }
        global_connect

        # Detailed routing can stop with DRT-1231 on a pin that has lost its
        # access point, on a net that was not touched (run cluster_008: the
        # scan enable of u_act_broadcast.column_data[483], 8 minutes in).
        # That pin's net is then added to the touched nets, which the next
        # attempt routes afresh, and the stage stops with a request for one
        # (6_0_eco_retry), which cluster.mk honours. A second
        # detailed_route in the same session is no new attempt: it kept the
        # first one's 655 markers and could not clear them.
        set failed [catch {
            tee -variable route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
        } message]
        if {$failed} {
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
            if {$message ne "DRT-1231" || ![llength $pins]} {
                error "eco: route: detailed routing stopped: $message"
            }
            set channel [open $nets_file a]
            foreach {line pin_name} $pins {
                set slash [string last / $pin_name]
                set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} {
                    error "eco: route: no instance for pin $pin_name"
                }
                set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
                puts $channel [$net getName]
                puts "eco: route: stopped at $pin_name without an access point; net [$net getName] joins the touched nets"
            }
            close $channel
            close [open $results/6_0_eco_retry w]
            error "eco: route: another attempt is needed"
        }
        filler_placement $::env(FILL_CELLS)
        source [file join $scripts clamp_supplies.tcl]
        check_placement
        write_db $results/6_1_fill.odb

        # The constraints are those of the routed database; write_sdc stopped
        # on the reference pins of the port delays.
        file copy -force $results/6_0_pre_eco.sdc $results/6_1_fill.sdc
    }
    default {
        error "eco: unknown stage $stage"
    }
}

puts "eco: $stage took [expr {[clock seconds] - $started}] s"
