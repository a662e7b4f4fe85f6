# mxu_cluster top level, ORFS design configuration

MXU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MXU_CLUSTER_FLOW := $(MXU_ROOT)/flow/mxu_cluster

export DESIGN_NAME = mxu_cluster
export DESIGN_NICKNAME = mxu_cluster
export PLATFORM = asap7

# Sources
MXU_CLUSTER_RTL = $(addprefix $(MXU_ROOT)/rtl/, \
	mxu_pkg.sv \
	mxu_cluster.sv \
	mxu_reset_sync.sv \
	mxu_sync.sv \
	mxu_ahb_regs.sv \
	mxu_cdc_handshake.sv \
	mxu_core_regs.sv \
	mxu_rail_sequencer.sv \
	mxu_act_broadcast.sv \
	mxu_weight_router.sv \
	mxu_result_merge.sv \
	mxu_result_output.sv \
	mxu_clock_gate.sv \
	mxu_clamp.sv)
export SDC_FILE = $(MXU_ROOT)/constraints/mxu_cluster.func.sdc

# The flow drops SDC_FILE after synthesis; the tree hook reads it again
# under this name.
export MXU_CLUSTER_SDC = $(SDC_FILE)

# Tile abstract
# Written by the tile's flow from the placed tile, one corner per session.
# Synthesis takes the tile's ports from its Liberty view. Before there is
# one, it reads the tile's RTL as a black box instead, and with it the SRAM's
# Liberty, because the frontend still parses the units inside the tile.
MXU_TILE_VIEWS ?= $(MXU_ROOT)/build/orfs/mxu_tile/results/asap7/mxu_tile/base
MXU_TILE_LEF = $(MXU_TILE_VIEWS)/mxu_tile.lef
MXU_TILE_SLOW = $(wildcard $(MXU_TILE_VIEWS)/mxu_tile_slow.lib)
MXU_TILE_FAST = $(wildcard $(MXU_TILE_VIEWS)/mxu_tile_fast.lib)
export MXU_TILE_SLOW_LIB = $(MXU_TILE_SLOW)
export ADDITIONAL_LEFS = $(MXU_TILE_LEF)
ifneq ($(MXU_TILE_SLOW),)
export VERILOG_FILES = $(MXU_CLUSTER_RTL)
export ADDITIONAL_LIBS = $(MXU_TILE_SLOW)
else
export VERILOG_FILES = $(MXU_CLUSTER_RTL) \
	$(filter-out $(MXU_CLUSTER_RTL), $(sort $(wildcard $(MXU_ROOT)/rtl/*.sv)))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
endif
export SYNTH_BLACKBOXES = mxu_tile

# Corners
# Synthesis maps at the slow corner. Every later stage loads the slow and
# fast corners together, each with the tile's view of that corner.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MXU_TILE_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MXU_TILE_FAST)

# Threshold flavours
# LVT first, as in the tile, so flops, clock buffers and ties are LVT. With
# SLVT offered as well, the mapper made 32% of the top's cells SLVT, over
# the 25% cap, for logic that is only a few gates deep between registers.
export ASAP7_USE_VT = LVT RVT

# Synthesis
# Flat, so that the constants at the west end of the result bus and the
# unused bits between units are swept. The column copies of the spine
# registers are kept by synth_keep.tcl.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_CANONICALIZE_TCL = $(MXU_CLUSTER_FLOW)/synth_keep.tcl
export POST_SYNTH_TCL = $(MXU_CLUSTER_FLOW)/clamps.tcl

# Floorplan
# 700 x 400 um: 14 bump columns of 50 um, so that the bump pattern repeats
# from one cluster to the next, and eight bump rows, for two rows of
# 148 x 140 um tiles beside a 60 um spine. The core leaves 1.08 um
# (four rows) free along the south edge, where the pins on M5 would cut the
# lowest rails off the M5 straps. Tiles, keep-out and pins are placed by
# floorplan.tcl, the grid by pdn.tcl.
export DIE_AREA = 0 0 700 400
export CORE_AREA = 0 1.08 700 400
export FOOTPRINT_TCL = $(MXU_CLUSTER_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(MXU_CLUSTER_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(MXU_CLUSTER_FLOW)/scan_replace.tcl

# Routing layers
# Signals stay on M2 to M7. M8 and M9 carry only the supply mesh under the
# bumps, and the tiles own M1 to M6 over their outline.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The routability mode inflated cells for 1.08 of weighted congestion, which
# did not move in four rounds (15 minutes), so the placer works on timing
# and wire length alone, and global route shows the congestion itself
# (spine_route.tcl).
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(MXU_CLUSTER_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(MXU_CLUSTER_FLOW)/post_detail_place.tcl

# Clock tree and repair
# clock_trunk.tcl lays the trunk from the pin up the centre channel and
# along the spine, with eight register taps, a tap for the south-edge
# registers and an equal-length branch to each column of clock-stop gates.
# The tree builder makes only the local trees below the taps. The stock
# tree had left the register leaves 217 ps apart, which took 836 delay
# buffers to close (run cluster_006); behind the trunk, clock_leaves.tcl
# adds about 120. clock_balance.tcl then trims the tiles against the
# registers. Port budgets count from the built tree, so the tree hook reads
# the SDC again and repairs timing itself.
export PRE_CTS_TCL = $(MXU_CLUSTER_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MXU_CLUSTER_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Global route
# The flow's repair after global routing is replaced by post_global_route.tcl,
# which caps the hold repair.
export PRE_GLOBAL_ROUTE_TCL = $(MXU_CLUSTER_FLOW)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MXU_CLUSTER_FLOW)/post_global_route.tcl

# Final report and GDS
# The tile's own GDS is merged in place of its abstract. The drop is judged
# by sign-off from the bump feed points, so the flow's own analysis, which
# would feed each net from all its top straps, is left out.
export ADDITIONAL_GDS = $(MXU_ROOT)/build/orfs/mxu_tile/results/asap7/mxu_tile/base/6_final.gds
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(MXU_CLUSTER_FLOW)/final_rc.tcl
