# Before global routing: the scan enable's tree, then the spine's layers

# Scan enable tree
# The functional SDC holds scan_en at 0, and the resizer neither buffers a
# port under case analysis nor repairs its net, so the 3,216 scan enables
# of the top's flops and tiles hung on the port's own net. The case
# analysis is lifted while the port gets a buffer and repair_design builds
# the tree, then set again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

set port [$block findBTerm scan_en]
if {[llength [[$port getNet] getITerms]] > 1} {
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -net scan_en -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu) + 3.0}]] \
        -buffer_name scan_enable_port_buffer -net_name scan_enable
}
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

set_case_analysis 0 $scan_enable
detailed_placement
global_connect

source [file join [file dirname [info script]] spine_layers.tcl]
