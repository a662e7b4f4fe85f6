# Cluster power intent against the final netlist and layout

set upf_file $::env(UPF_FILE)
set odb_file $::env(UPF_ODB)
set netlist_file [expr {[info exists ::env(UPF_NETLIST)] ? $::env(UPF_NETLIST) : ""}]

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
proc examples {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? ", ..." : ""}])"
}
proc verdict {} {
    set total [expr {$::passed + $::failed}]
    if {$::failed == 0 && $::passed > 0} {
        puts "PASS check_upf: $total items on [file tail $::odb_file]"
        exit 0
    }
    puts "FAIL check_upf: $::failed of $total items on [file tail $::odb_file]"
    exit 1
}

foreach file [list $upf_file $odb_file $netlist_file] {
    if {$file ne "" && ![file readable $file]} {
        item 0 upf_inputs "cannot read $file"
        verdict
    }
}

# UPF reader
# OpenROAD's read_upf takes only a subset of UPF (no supply ports, nets,
# port states or isolation supplies), and it stores element and signal names
# without looking them up. The file is therefore run in a safe interpreter
# in which each UPF command used here records its options, and any other
# command fails the check.
set upf_options {
    upf_version            {}
    set_design_top         {}
    create_power_domain    {-elements 1 -include_scope 0}
    create_supply_port     {-direction 1 -domain 1}
    create_supply_net      {-domain 1 -reuse 0}
    connect_supply_net     {-ports 1}
    set_domain_supply_net  {-primary_power_net 1 -primary_ground_net 1}
    add_port_state         {-state 1}
    create_pst             {-supplies 1}
    add_pst_state          {-pst 1 -state 1}
    set_isolation          {-domain 1 -applies_to 1 -isolation_power_net 1 -isolation_ground_net 1
                            -clamp_value 1 -isolation_signal 1 -isolation_sense 1 -location 1}
    use_interface_cell     {-strategy 1 -domain 1 -lib_cells 1}
}
set upf_commands {}
proc record {command args} {
    set spec [dict get $::upf_options $command]
    set options {}
    set names {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {[string index $word 0] ne "-"} {
            lappend names $word
            continue
        }
        if {![dict exists $spec $word]} {
            error "$command: unknown option $word"
        }
        if {[dict get $spec $word]} {
            incr index
            dict lappend options $word [lindex $args $index]
        } else {
            dict set options $word 1
        }
    }
    lappend ::upf_commands [list $command $names $options]
}
proc option {options key} {
    if {[dict exists $options $key]} {
        return [lindex [dict get $options $key] 0]
    }
    return ""
}

set reader [interp create -safe]
dict for {command spec} $upf_options {
    interp alias $reader $command {} record $command
}
set channel [open $upf_file]
set upf_text [read $channel]
close $channel
if {[catch {$reader eval $upf_text} message]} {
    item 0 upf_read "[file tail $upf_file]: $message"
    verdict
}
interp delete $reader
item 1 upf_read "[file tail $upf_file]: [llength $upf_commands] commands"

set design_top ""
set domains {}
set supply_ports {}
set supply_nets {}
set port_connections {}
set domain_supplies {}
set port_states {}
set psts {}
set pst_states {}
set isolations {}
set interface_cells {}
foreach entry $upf_commands {
    lassign $entry command names options
    set name [lindex $names 0]
    switch $command {
        set_design_top { set design_top $name }
        create_power_domain {
            dict set domains $name elements [join [dict get [dict merge {-elements {}} $options] -elements]]
            dict set domains $name scope [dict exists $options -include_scope]
        }
        create_supply_port { lappend supply_ports $name }
        create_supply_net { if {$name ni $supply_nets} { lappend supply_nets $name } }
        connect_supply_net { dict set port_connections $name [option $options -ports] }
        set_domain_supply_net {
            dict set domain_supplies $name [list [option $options -primary_power_net] [option $options -primary_ground_net]]
        }
        add_port_state { dict set port_states $name [dict get $options -state] }
        create_pst { dict set psts $name [option $options -supplies] }
        add_pst_state { lappend pst_states [list $name [option $options -pst] [option $options -state]] }
        set_isolation { dict set isolations $name $options }
        use_interface_cell {
            foreach strategy [option $options -strategy] {
                dict lappend interface_cells $strategy {*}[option $options -lib_cells]
            }
        }
    }
}

read_db $odb_file
set block [ord::get_db_block]

# Names in the database carry the escapes of Verilog identifiers
proc plain {name} {
    return [string map {\\ {}} $name]
}
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

# Instances and wires of the Verilog netlist
set netlist_instances {}
set netlist_wires {}
if {$netlist_file ne ""} {
    set channel [open $netlist_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s+\(} $line -> cell name]} {
            dict set netlist_instances [plain $name] $cell
        } elseif {[regexp {^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;} $line -> name]} {
            dict set netlist_wires [plain $name] 1
        }
    }
    close $channel
    item [expr {[dict size $netlist_instances] > 0}] upf_netlist \
        "[file tail $netlist_file]: [dict size $netlist_instances] instances, [dict size $netlist_wires] wires"
}

# Design top
item [expr {$design_top eq [$block getName]}] upf_design_top "UPF top '$design_top', layout top '[$block getName]'"

# Domain elements
set tile_domain ""
dict for {domain entry} $domains {
    foreach element [dict get $entry elements] {
        set found [dict exists $instances $element]
        set text [expr {$found ? "[[[dict get $instances $element] getMaster] getName] in the layout" : "no instance of that name in the layout"}]
        if {$netlist_file ne ""} {
            if {[dict exists $netlist_instances $element]} {
                append text ", [dict get $netlist_instances $element] in the netlist"
            } else {
                append text ", no instance of that name in the netlist"
                set found 0
            }
        }
        item $found "upf_element $domain $element" $text
        if {$found && [[[dict get $instances $element] getMaster] getName] eq "mxu_tile"} {
            set tile_domain $domain
        }
    }
}
set scoped [lmap domain [dict keys $domains] { expr {[dict get $domains $domain scope] ? $domain : [continue]} }]
item [expr {[llength $scoped] == 1}] upf_domain_scope "domains holding the rest of the design: [expr {[llength $scoped] ? [join $scoped] : "none"}]"

# Every tile in the tile domain
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mxu_tile"} {
        lappend tiles $inst
    }
}
set listed [expr {$tile_domain eq "" ? {} : [dict get $domains $tile_domain elements]}]
set missing [lmap inst $tiles { expr {[plain [$inst getName]] in $listed ? [continue] : [plain [$inst getName]]} }]
item [expr {[llength $tiles] > 0 && [llength $missing] == 0}] upf_domain_tiles \
    "[llength $tiles] tile instances, [llength $missing] outside [expr {$tile_domain eq "" ? "any element list" : $tile_domain}][examples $missing]"

# Supply ports and nets of the layout
foreach port $supply_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        item 0 "upf_supply_port $port" "no pin of that name in the layout"
        continue
    }
    set pins [llength [$bterm getBPins]]
    item [expr {[$bterm getSigType] in {POWER GROUND} && $pins > 0}] "upf_supply_port $port" \
        "[$bterm getSigType] pin with $pins shapes on net [[$bterm getNet] getName]"
}
foreach name $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        item 0 "upf_supply_net $name" "no net of that name in the layout"
        continue
    }
    set wires [llength [$net getSWires]]
    item [expr {[$net getSigType] in {POWER GROUND} && [$net isSpecial] && $wires > 0}] "upf_supply_net $name" \
        "[$net getSigType] net, [expr {[$net isSpecial] ? "special" : "not special"}], $wires wires, [llength [$net getITerms]] cell pins"
}
dict for {name ports} $port_connections {
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set on [expr {$bterm eq "NULL" ? "" : [[$bterm getNet] getName]}]
        item [expr {$on eq $name}] "upf_connect $name $port" \
            [expr {$on eq "" ? "the layout has no pin $port" : "pin $port is on net $on"}]
    }
}

# Power states name declared supply ports
set undeclared {}
dict for {port states} $port_states {
    if {$port ni $supply_ports} { lappend undeclared $port }
}
dict for {pst supplies} $psts {
    foreach supply $supplies {
        if {$supply ni $supply_ports && $supply ni $supply_nets} { lappend undeclared $supply }
    }
}
set bad_states {}
foreach state $pst_states {
    lassign $state name pst values
    if {![dict exists $psts $pst] || [llength $values] != [llength [dict get $psts $pst]]} {
        lappend bad_states $name
    }
}
item [expr {[llength $undeclared] == 0 && [llength $bad_states] == 0 && [dict size $psts] > 0}] upf_power_states \
    "[dict size $port_states] port states, [llength $pst_states] table rows, [llength $undeclared] undeclared supplies[examples $undeclared], [llength $bad_states] malformed rows[examples $bad_states]"

# Supply pins of each domain's cells
# The tile domain holds its listed elements, the scoped domain every other
# cell with a supply pin (fill, taps and the kept cells included).
proc supply_pins {inst} {
    set power {}
    set ground {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {$type eq "POWER"} { lappend power $name } else { lappend ground $name }
    }
    return [list $power $ground]
}
set element_of {}
dict for {domain entry} $domains {
    foreach element [dict get $entry elements] {
        dict set element_of $element $domain
    }
}
dict for {domain entry} $domains {
    if {![dict exists $domain_supplies $domain]} {
        item 0 "upf_domain_supply $domain" "no set_domain_supply_net"
        continue
    }
    lassign [dict get $domain_supplies $domain] power_net ground_net
    set cells 0
    set wrong {}
    dict for {name inst} $instances {
        set member [expr {[dict exists $element_of $name] ? [dict get $element_of $name] : [lindex $scoped 0]}]
        if {$member ne $domain} continue
        lassign [supply_pins $inst] power ground
        if {[llength $power] + [llength $ground] == 0} continue
        incr cells
        if {[lsort -unique $power] ne $power_net || [lsort -unique $ground] ne $ground_net} {
            lappend wrong "$name ($power/$ground)"
        }
    }
    item [expr {$cells > 0 && [llength $wrong] == 0}] "upf_domain_supply $domain" \
        "$cells cells, [llength $wrong] not on $power_net/$ground_net[examples $wrong]"
}

# Isolation
dict for {strategy options} $isolations {
    set domain [option $options -domain]
    set signal [option $options -isolation_signal]
    set sense [option $options -isolation_sense]
    set clamp_value [option $options -clamp_value]
    set iso_power [option $options -isolation_power_net]
    set iso_ground [option $options -isolation_ground_net]
    set lib_cells [expr {[dict exists $interface_cells $strategy] ? [dict get $interface_cells $strategy] : {}}]

    item [expr {[dict exists $domains $domain] && [option $options -applies_to] eq "outputs" && [option $options -location] eq "parent"}] \
        "upf_isolation $strategy" "domain $domain, applies to [option $options -applies_to], location [option $options -location]"

    # Clamps by the RTL's naming: one kept AND2 per tile output
    set clamps {}
    dict for {name inst} $instances {
        if {[string match {*u_tile_clamp.g_bit\[*\].u_clamp} $name]} {
            dict set clamps $name $inst
        }
    }
    set masters [lsort -unique [lmap inst [dict values $clamps] { [$inst getMaster] getName }]]
    set loose [lmap inst [dict values $clamps] { expr {[$inst isDoNotTouch] ? [continue] : [plain [$inst getName]]} }]
    set foreign [lmap master $masters { expr {$master in $lib_cells ? [continue] : $master} }]
    set text "[dict size $clamps] clamps of [join $masters {, }] (strategy cells [join $lib_cells {, }]), [llength $loose] not dont_touch"
    if {$netlist_file ne ""} {
        set in_netlist 0
        dict for {name cell} $netlist_instances {
            if {[string match {*u_tile_clamp.g_bit\[*\].u_clamp} $name] && $cell in $lib_cells} { incr in_netlist }
        }
        append text ", $in_netlist in the netlist"
    } else {
        set in_netlist [dict size $clamps]
    }
    item [expr {[dict size $clamps] > 0 && [llength $foreign] == 0 && [llength $loose] == 0 && $in_netlist == [dict size $clamps]}] \
        "upf_isolation_cells $strategy" $text

    # Every output of the domain's elements feeds exactly one clamp
    set outputs 0
    set unconnected 0
    set unclamped {}
    set clamp_data {}
    foreach element [dict get $domains $domain elements] {
        if {![dict exists $instances $element]} continue
        set inst [dict get $instances $element]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr unconnected
                continue
            }
            set loads [lmap load [$net getITerms] { expr {[$load getInst] eq $inst ? [continue] : $load} }]
            set load_inst [expr {[llength $loads] == 1 ? [plain [[[lindex $loads 0] getInst] getName]] : ""}]
            if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![dict exists $clamps $load_inst]} {
                lappend unclamped "$element/[$mterm getName]"
                continue
            }
            dict set clamp_data $load_inst [[lindex $loads 0] getMTerm]
        }
    }
    set idle [expr {[dict size $clamps] - [dict size $clamp_data]}]
    item [expr {$outputs > 0 && [llength $unclamped] == 0 && $idle == 0}] "upf_isolation_outputs $strategy" \
        "$outputs outputs of $domain, $unconnected unconnected, [llength $unclamped] without their own clamp[examples $unclamped], $idle clamps on no output"

    # Isolation signal
    # The enable reaches the clamps through the buffer tree that the flow
    # builds, so each clamp's other input is traced back through buffers and
    # inverters to the first net that something else drives.
    set signal_net [$block findNet $signal]
    set text "'$signal' [expr {$signal_net eq "NULL" ? "is no net of the layout" : "is a net of the layout"}]"
    if {$netlist_file ne ""} {
        append text [expr {[dict exists $netlist_wires $signal] ? ", a wire of the netlist" : ", no wire of the netlist"}]
    }
    set sources {}
    set buffers {}
    dict for {name data_mterm} $clamp_data {
        set clamp [dict get $clamps $name]
        set enable ""
        foreach iterm [$clamp getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && $mterm ne $data_mterm} {
                set enable [$iterm getNet]
            }
        }
        set inversions 0
        while {$enable ne "" && $enable ne "NULL"} {
            set drivers [lmap iterm [$enable getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
            if {[llength $drivers] != 1} break
            set driver [[lindex $drivers 0] getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} break
            dict set buffers [$driver getName] 1
            if {[string match INV* $master]} { incr inversions }
            set enable [[$driver findITerm A] getNet]
        }
        dict lappend sources [expr {$enable in {"" NULL} ? "none" : [$enable getName]}]/[expr {$inversions % 2 ? "inverted" : "true"}] $name
    }
    set found [lsort [dict keys $sources]]
    set text_sources [join [lmap key $found { format "%s (%d clamps)" $key [llength [dict get $sources $key]] }] {, }]
    item [expr {$signal_net ne "NULL" && $found eq [list $signal/true] && ($netlist_file eq "" || [dict exists $netlist_wires $signal])}] \
        "upf_isolation_signal $strategy" "$text; clamp enables trace back through [dict size $buffers] buffers to $text_sources"

    # An AND clamp gives 0 while its enable is low
    set and_cells [expr {[llength $masters] > 0 && [llength [lsearch -all -inline -not $masters AND2*]] == 0}]
    item [expr {$and_cells && $sense eq "low" && $clamp_value eq "0"}] "upf_isolation_sense $strategy" \
        "clamp value $clamp_value with sense $sense on [join $masters {, }]"

    # Clamps on the isolation supply
    set wrong {}
    dict for {name inst} $clamps {
        lassign [supply_pins $inst] power ground
        if {[lsort -unique $power] ne $iso_power || [lsort -unique $ground] ne $iso_ground} {
            lappend wrong "$name ($power/$ground)"
        }
    }
    item [expr {[dict size $clamps] > 0 && [llength $wrong] == 0}] "upf_isolation_supply $strategy" \
        "[llength $wrong] of [dict size $clamps] clamps not on $iso_power/$iso_ground[examples $wrong]"
}
if {[dict size $isolations] == 0} {
    item 0 upf_isolation "no isolation strategy"
}

verdict
