# Buffer trees of the test pins held by case analysis
#
# The functional SDC holds scan_en and test_mode at 0, and the resizer
# neither buffers a port under case analysis nor repairs its net. The 3,216
# scan enables of the top's flops and tiles hung on the port's own net, and
# test_mode reached the eight clock-stop gates' test enables, the tile reset
# selects and the clamp controls with 2.2 ns of slew (sign-off of run
# cluster_006). The case analysis is lifted while each port gets a buffer
# and repair_design builds the trees, then set again. The caller estimates
# the parasitics first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {port_name net_name} {scan_en scan_enable test_mode test_mode_buffered} {
    unset_case_analysis [get_ports $port_name]
    set port [$block findBTerm $port_name]
    set loads [[$port getNet] getITerms]
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
    if {[llength $loads] && !$buffered} {
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) + 3.0}]] \
            -buffer_name ${net_name}_port_buffer -net_name $net_name
    }
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
foreach port_name {scan_en test_mode} {
    set_case_analysis 0 [get_ports $port_name]
}
