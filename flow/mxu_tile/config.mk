# mxu_tile partition, ORFS design configuration

MXU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MXU_TILE_FLOW := $(MXU_ROOT)/flow/mxu_tile

export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM = asap7

# Sources, as the design description lists them for sign-off
MXU_TILE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(MXU_ROOT)/designs/mxu_tile.json)
export VERILOG_FILES = $(addprefix $(MXU_ROOT)/,$(MXU_TILE_SOURCES))
export SDC_FILE = $(MXU_ROOT)/constraints/mxu_tile.func.sdc

# The flow drops SDC_FILE after synthesis; the tree hook reads it again
# under this name.
export MXU_TILE_SDC = $(SDC_FILE)

# SRAM banks
MXU_SRAM = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(MXU_SRAM)

# Corners
# Synthesis maps at the slow corner. Every later stage loads the slow and
# fast corners together, with the SRAM's only view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MXU_SRAM)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MXU_SRAM)

# The typical corner serves only the top's views (make tile-abstract).
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MXU_SRAM)

# Threshold flavours
# LVT comes first, so flops, clock buffers and ties are LVT. RVT and SLVT
# are there for the mapper and the resizer; SLVT is held to 25% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Cells kept out
# The platform sets DONT_USE_CELLS after this file, so the list is an
# override. DFFHQx4 has no scan twin. Synthesis maps to LVT and RVT only,
# because ABC made 36% of the cells SLVT when it was offered, over the 25%
# cap. The resizer still swaps SLVT in where a path fails.
MXU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
MXU_DONT_USE += *_ASAP7_75t_SL
endif
override export DONT_USE_CELLS = $(MXU_DONT_USE)

# Synthesis
# Every unit stays a module, however small.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The lanes pass zero-padded partial products into a generic carry-save
# module. Kept apart, those constants left 7,442 tie cells and the adders
# behind them, so constants are propagated across module boundaries.
export SYNTH_OPT_HIER = 1

# The stock adder map (FAx1, HAxp5) is slow at this size, so adders are left
# to ABC, and -noabc keeps Yosys from running its own ABC pass before the
# flow's.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# 148 x 140 um, the tile outline in the cluster, sized for 54% from the
# measured area (5,438 um2 of cells on the routed tile of 148 x 120 um and
# 5,618 um2 of banks, over 20,090 um2 of core). The core keeps 1.08 um
# (four rows, 20 sites) free at every edge for the pins and the grid's ends.
export DIE_AREA = 0 0 148 140
export CORE_AREA = 1.08 1.08 146.88 138.78
export FOOTPRINT_TCL = $(MXU_TILE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MXU_TILE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(MXU_TILE_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(MXU_TILE_FLOW)/scan_replace.tcl

# Routing layers
# Signals stay on M2 to M6. M7 carries only the grid, whose straps are the
# tile's supply pins.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(MXU_TILE_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(MXU_TILE_FLOW)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(MXU_TILE_FLOW)/post_detail_place.tcl

# Clock tree and repair
# One BUFx12 size, with clock wires estimated on M5. The banks' clock pins
# are taken off the tree before it is built and fed from the register tree
# after, by buffers of their own. Port budgets count from the built tree, so
# the post-tree hook reads the SDC again and repairs timing itself.
export PRE_CTS_TCL = $(MXU_TILE_FLOW)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MXU_TILE_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0

# Hold inside a block reads a few ps worse in flat timing of the cluster
# than alone, so the tile repairs hold to 15 ps.
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MXU_TILE_FLOW)/pre_global_route.tcl
