# Scan enable tree
# The functional SDC holds scan_en at 0, and the resizer neither buffers a
# port nor repairs a net under case analysis, so the 4,804 scan and clock
# gate enables were left on the port's own net (38 ns of slew), although
# the pin switches between shift and capture. The case analysis is lifted
# while the port gets its buffer and repair_design builds the tree, then
# set again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_port [get_ports scan_en]
unset_case_analysis $scan_enable_port

# Port buffer, unless the port already drives one alone
set port_net [[$block findBTerm scan_en] getNet]
if {[llength [$port_net getITerms]] > 1} {
    set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMin] / double($dbu) - 2.0}]] \
        -buffer_name scan_enable_port_buffer -net_name scan_enable
}
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

set_case_analysis 0 $scan_enable_port
detailed_placement
global_connect
