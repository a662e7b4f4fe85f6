# Before global routing: the test pins' trees, then the spine's layers

# Test pin trees
estimate_parasitics -placement
source [file join [file dirname [info script]] test_pin_trees.tcl]
detailed_placement
global_connect

source [file join [file dirname [info script]] spine_layers.tcl]
