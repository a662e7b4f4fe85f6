# Timing repair on the global route's parasitics, with the hold repair capped
#
# The flow's own repair at this stage (switched off by SKIP_INCREMENTAL_REPAIR)
# kept adding hold buffers in run cluster_006 without moving its worst
# endpoint (-7.3 ps at a merge stage input, TNS -139 ps over 200 rounds),
# and would have stopped the stage at its buffer limit. Here the hold
# repair may add at most 3% of the instances, and whatever it leaves is
# reported and left to the routed database's ECO.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose} message]} {
    puts "post_global_route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The guides were written before this hook, so they are written again for
# the new buffers.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
