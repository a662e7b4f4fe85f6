# Supplies of every cell, the kept clamps included
#
# A dont_touch instance takes no new connection, so global_connect left the
# clamps' VDD and VSS pins on no net (4,416 pins in the sign-off of run
# cluster_006). Their dont_touch is lifted while the supplies are connected.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
puts "supplies: [llength $kept] kept cells connected"
