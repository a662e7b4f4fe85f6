# Tile clocks balanced, then timing repair against the built tree
#
# Port budgets count from the mean clock arrival at the top's registers,
# which exists only now, so the SDC is read again before the balance and
# once more after it, when the mean has moved.

set here [file dirname [info script]]
set ::clock_tree_built 1
source $::env(MXU_CLUSTER_SDC)
estimate_parasitics -placement
if {[info exists ::trunk_taps]} {
    trim_trunk_taps
}
source $here/clock_leaves.tcl
source $here/clock_balance.tcl

source $::env(MXU_CLUSTER_SDC)
estimate_parasitics -placement

# The balanced tree before repair, for reading its paths
write_db $::env(RESULTS_DIR)/4_0_cts_balanced.odb

repair_timing_helper
detailed_placement
check_placement -verbose

source $here/clock_report.tcl
