# Setup repair before legalization
# Synthesis maps to LVT and RVT only, so SLVT comes in here, on the paths
# that fail.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
