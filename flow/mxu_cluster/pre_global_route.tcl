# Before global routing: the test pins' trees, then the spine's layers

# Test pin trees
# Built with the margin of post_global_route.tcl: in run cluster_007 the
# scan enable of 93 merge-stage flops read 313 ps on the estimate and 350 ps
# at sign-off.
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
estimate_parasitics -placement
source [file join [file dirname [info script]] test_pin_trees.tcl]
detailed_placement
global_connect

source [file join [file dirname [info script]] spine_layers.tcl]
