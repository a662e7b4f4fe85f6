# Timing repair against the built tree
#
# Port budgets count from the mean clock arrival at the tile's registers,
# which exists only now, so the SDC is read again before repair.

set ::clock_tree_built 1
source $::env(MXU_TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
