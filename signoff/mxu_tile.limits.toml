# Mondulkiro-MXU tile partition: limits from the specification.
kind = "block"
kit = "asap7"

# Ceiling on synthesised cells: twice the planned 26,000 per tile.
cells = 52000

# Core clock, 900 MHz in functional mode.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

# Core clock during scan shift at 100 MHz.
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The tile's share of the IR-drop budget. The budget is 3% at 1.25 times the
# peak workload's power, that is 2.4% at the workload's power, split as 0.6%
# inside the tile and 1.8% in the cluster grid.
[limits]
ir_drop_pct = 0.6

# Tiles route signals on M1 to M6.
[routing]
top_layer = "M6"

# Each SRAM macro counts at least 5 mW at the peak workload. The macro's
# Liberty gives 2.46 to 2.57 mW for the four banks in the workload, so this
# adds 2.55 mW to each.
[power]
macro_mw = { fakeram_256x128 = 2.55 }

# Outline at RTL freeze: 148 x 140 um, the tile's measured cell and macro
# area at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 20720
