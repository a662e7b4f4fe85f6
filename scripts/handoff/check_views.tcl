# Ports of one level's hand-off views against each other, and its slow Liberty view in a timing session

set views $::env(VIEWS_DIR)
set level $::env(VIEWS_LEVEL)
set lef_file $views/$level.lef
set netlist_file $views/$level.v
set pg_netlist_file $views/$level.pg.v
set lib_files [lmap corner {slow typ fast} { file join $views ${level}_$corner.lib }]
set scratch [file join [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "/tmp"}] check_views_[pid]]
file mkdir $scratch

set passed 0
set failed 0
proc item {ok key text} {
    if {$ok} {
        incr ::passed
        puts "PASS $key: $text"
    } else {
        incr ::failed
        puts "FAIL $key: $text"
    }
}
proc verdict {} {
    file delete -force $::scratch
    set total [expr {$::passed + $::failed}]
    if {$::failed == 0 && $::passed > 0} {
        puts "PASS check_views $::level: $total items"
        exit 0
    }
    puts "FAIL check_views $::level: $::failed of $total items"
    exit 1
}
proc examples {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

foreach file [concat $lef_file $netlist_file $pg_netlist_file $lib_files] {
    if {![file readable $file]} {
        item 0 views_inputs "cannot read $file"
        verdict
    }
}

# LEF pins
# Directions as in Verilog, and supply pins kept apart by their USE
set lef_pins {}
set lef_supplies {}
set channel [open $lef_file]
set macro ""
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set macro $name
    } elseif {$macro eq $level && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set direction ""
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} {
        set direction [string tolower $value]
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> value]} {
        set use $value
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
        if {$use in {POWER GROUND}} {
            dict set lef_supplies $pin $use
        } else {
            dict set lef_pins $pin $direction
        }
        set pin ""
    }
}
close $channel
item [expr {[dict size $lef_pins] > 0}] views_lef "[file tail $lef_file]: [dict size $lef_pins] signal pins, supplies [join [lsort [dict keys $lef_supplies]] {, }]"

# Verilog ports, one entry per bit
proc netlist_ports {file module} {
    set ports {}
    set channel [open $file]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+)} $line -> name]} {
            set inside [expr {$name eq $module}]
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
                continue
            }
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    return $ports
}
set netlist_pins [netlist_ports $netlist_file $level]
set pg_pins [netlist_ports $pg_netlist_file $level]
item [expr {[dict size $netlist_pins] > 0}] views_netlist "[file tail $netlist_file]: [dict size $netlist_pins] port bits"

# Two port lists against each other: names present in one only, and directions
proc compare {key first_name first second_name second} {
    set only_first [lsort [lmap name [dict keys $first] { expr {[dict exists $second $name] ? [continue] : $name} }]]
    set only_second [lsort [lmap name [dict keys $second] { expr {[dict exists $first $name] ? [continue] : $name} }]]
    set differ {}
    dict for {name direction} $first {
        if {[dict exists $second $name] && [dict get $second $name] ne $direction} {
            lappend differ "$name $direction/[dict get $second $name]"
        }
    }
    set differ [lsort $differ]
    item [expr {[dict size $first] > 0 && [llength $only_first] + [llength $only_second] + [llength $differ] == 0}] $key \
        "[dict size $first] in $first_name, [dict size $second] in $second_name; [llength $only_first] only in $first_name[examples $only_first], [llength $only_second] only in $second_name[examples $only_second], [llength $differ] with another direction[examples $differ]"
}
compare "views_pins lef netlist" LEF $lef_pins netlist $netlist_pins

# Supply pins of the LEF against the supply ports of the netlist with supplies
set pg_supplies [dict filter $pg_pins script {name direction} { expr {![dict exists $netlist_pins $name]} }]
set lef_supply_names [lsort [dict keys $lef_supplies]]
set pg_supply_names [lsort [dict keys $pg_supplies]]
item [expr {[llength $lef_supply_names] > 0 && $lef_supply_names eq $pg_supply_names}] "views_supplies lef netlist" \
    "LEF [join $lef_supply_names {, }]; netlist with supplies [join $pg_supply_names {, }]"
compare "views_pins netlist pg_netlist" netlist $netlist_pins "netlist with supplies" [dict filter $pg_pins script {name direction} { dict exists $netlist_pins $name }]

# Liberty views against the LEF
# All three views name their library after the level, and a session takes
# only one library of a name, so each is read from a copy renamed after its
# corner. The timing model writes supply pins as plain inputs; they are
# compared with the LEF's supply pins.
set supply_names [lsort -unique [concat $lef_supply_names $pg_supply_names]]
foreach lib_file $lib_files {
    set corner [lindex [split [file rootname [file tail $lib_file]] _] end]
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set copy [file join $scratch ${level}_$corner.lib]
    set channel [open $copy w]
    puts -nonewline $channel [regsub "^(\\s*library\\s*\\(\\s*\"?)${level}(\"?\\s*\\))" $text "\\1${level}_$corner\\2"]
    close $channel
    if {[catch {read_liberty $copy} message]} {
        item 0 "views_liberty $corner" "[file tail $lib_file] does not read: $message"
        continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cell] != 1} {
        item 0 "views_liberty $corner" "no cell $level in library ${level}_$corner of [file tail $lib_file]"
        continue
    }
    set names {}
    set lib_pins {}
    set lib_supplies {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        lappend names $name
        if {$name in $supply_names} {
            lappend lib_supplies $name
        } else {
            dict set lib_pins $name [get_property $pin direction]
        }
    }
    # Buses come with their bits; the bits are kept.
    foreach name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} {
            dict unset lib_pins $name
        }
    }
    compare "views_pins lef $corner" LEF $lef_pins "Liberty $corner" $lib_pins
    set lib_supplies [lsort $lib_supplies]
    item [expr {$lib_supplies eq $lef_supply_names}] "views_supplies lef $corner" \
        "LEF [join $lef_supply_names {, }]; Liberty $corner [join $lib_supplies {, }]"
}

# Timing session on the slow view
# The view is linked under a small top that ties each of its ports to a
# port of the same name, so that its arcs time from and to real ports.
set wrapper [file join $scratch ${level}_check.v]
set buses {}
dict for {name direction} $netlist_pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
}
set channel [open $wrapper w]
puts $channel "module ${level}_check ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set direction [dict get $netlist_pins [expr {[llength $bits] ? "$name\[[lindex $bits 0]\]" : $name}]]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $channel "  $direction $range$name;"
}
puts $channel "  $level u_view ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
if {[catch {link_design ${level}_check} message] || [get_cells -quiet u_view] eq "" || [get_full_name [get_lib_cells -of_objects [get_cells u_view]]] ne "${level}_slow/$level"} {
    item 0 views_timing "the slow view does not link under a top: $message"
    verdict
}

# Clock period from the functional constraints, in the Liberty's ps
set clocks {clk_core 1111}
if {$level eq "mxu_cluster"} {
    lappend clocks clk_fab 2500
}
dict for {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
}
set data_inputs [lmap port [all_inputs] { expr {[get_name $port] in [dict keys $clocks] ? [continue] : $port} }]
foreach clock [dict keys $clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
if {[dict size $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $clocks] { list -group $clock }]]
}

# Port-to-register arcs (setup at the view's inputs) and register-to-port
# arcs (clock to output)
foreach {label options} [list inputs [list -from $data_inputs] outputs [list -to [all_outputs]]] {
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
        item 0 "views_timing $label" "no constrained path through the slow view"
        continue
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    set ok [expr {[string is double -strict $slack] && abs($slack) < 1e-6}]
    item $ok "views_timing $label" [format "slow view, worst slack %.1f ps at %s" [expr {$slack * 1e12}] [get_full_name [$end pin]]]
    report_checks {*}$options -path_delay max -digits 1
}

verdict
