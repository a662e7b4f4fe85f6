# Scan flops in place of plain flops
#
# odb cannot swap masters whose pins differ, so each DFFHQN is destroyed and
# an SDFH of the same size, flavour and name takes its nets. The scan inputs
# stay open until the chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
        lappend flops [list [$inst getName] SDFHx${size}_ASAP7_75t_$flavour]
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        lappend kept [list [$inst getName] $master_name]
    }
}

foreach flop $flops {
    lassign $flop name scan_name
    set inst [$block findInst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# Report
# Flops with an asynchronous set or reset, latches and anything else
# sequential that has no scan twin stay out of the chains.
set report [open $::env(REPORTS_DIR)/2_scan_replace.txt w]
puts $report "replaced [llength $flops]"
puts $report "kept [llength $kept]"
foreach item $kept {
    puts $report "  [lindex $item 1] [lindex $item 0]"
}
close $report
puts "scan: [llength $flops] flops replaced, [llength $kept] sequential cells kept"
