# Timing repair on the global route's parasitics, with the hold repair capped
#
# The flow's own repair at this stage (switched off by SKIP_INCREMENTAL_REPAIR)
# kept adding hold buffers in run cluster_006 without moving its worst
# endpoint (-7.3 ps at a merge stage input, TNS -139 ps over 200 rounds),
# and would have stopped the stage at its buffer limit. Here the hold
# repair has a cap of its own, and whatever it leaves is reported and left
# to the routed database's ECO.
#
# Margins against the routed database
# In run cluster_007 the routed and extracted database read slews up to 43%
# over this stage's estimate: a 150 um spine net behind a BUFx5 read 294 ps
# here and 420 ps at sign-off, where its long M4 run was coupled to two
# neighbours (28 of its 36 fF) and extracted at 29 ohm/um against the
# estimate's 20. 112 to 161 pins then broke the 320 ps limit, and the ECO
# that repaired them sped up 404 nets, whose hold repair no longer routed.
# The design repair here therefore keeps a 30% margin. Hold moved the other
# way: endpoints that this stage repaired to +10.0 ps read
# -1.05 ps at the fast corner at sign-off (the tiles' result outputs into
# the merge stages). The hold repair here keeps a 15 ps margin, with up to
# 10% of the top's instances as buffers: a 20 ps margin found 3,056
# endpoints short and stopped at the 3% cap (1,265 buffers) at +4.5 ps.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
set hold_margin 15
set hold_buffer_percent 10
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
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
