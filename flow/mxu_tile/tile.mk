# mxu_tile partition through ORFS

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_WORK := $(TILE_ROOT)/build/orfs/mxu_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mxu_tile/base

# Runs are pinned to 8 threads so that they repeat exactly.
TILE_THREADS ?= 8
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TILE_ROOT)/flow/mxu_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_THREADS)

.PHONY: tile-synth tile-floorplan tile-place tile-gp tile-ci tile-check tile-check-floorplan tile-placed-odb \
	tile-cts tile-grt tile-route tile-final tile-abstract tile-image

# ORFS tracks neither the design configuration nor most hooks, so a change
# to either starts again from synthesis.
TILE_SETUP := $(TILE_ROOT)/flow/mxu_tile/config.mk \
	$(filter-out %/ci_check.tcl,$(wildcard $(TILE_ROOT)/flow/mxu_tile/*.tcl))

tile-synth:
	if [ -f $(TILE_RESULTS)/1_2_yosys.v ] && [ -n "$$(find $(TILE_SETUP) -newer $(TILE_RESULTS)/1_2_yosys.v)" ]; then \
		$(TILE_ORFS) clean_synth; fi
	$(TILE_ORFS) synth

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place

tile-cts: tile-place
	$(TILE_ORFS) cts

tile-grt: tile-cts
	$(TILE_ORFS) grt

tile-route: tile-cts
	$(TILE_ORFS) route

# Fill, extraction (6_final.spef), netlist and GDS
tile-final: tile-route
	$(TILE_ORFS) finish

tile-gp: tile-floorplan
	$(TILE_ORFS) $(TILE_RESULTS)/3_3_place_gp.odb

# Constraints, SRAM placement and supplies of the globally placed tile
tile-check:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/flow/mxu_tile/ci_check.tcl \
		RUN_LOG_NAME_STEM=3_3_ci_check \
		MXU_CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
		MXU_CHECK_SDC='$(TILE_ROOT)/constraints/mxu_tile.func.sdc $(TILE_ROOT)/constraints/mxu_tile.shift.sdc'

# Floorplan and scan targets, by the project's own check
tile-check-floorplan:
	cd $(TILE_ROOT) && FLOORPLAN_LEVEL=mxu_tile FLOORPLAN_ODB=$(TILE_RESULTS)/3_3_place_gp.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl

tile-placed-odb:
	@echo build/orfs/mxu_tile/results/asap7/mxu_tile/base/3_3_place_gp.odb

tile-ci: tile-gp
	$(MAKE) --no-print-directory -f $(TILE_ROOT)/flow/mxu_tile/tile.mk tile-check
	cd $(TILE_ROOT) && signoff run signoff/mxu_tile.toml -j $(TILE_THREADS) \
		--early build/orfs/mxu_tile/results/asap7/mxu_tile/base/3_3_place_gp.odb \
		--out build/signoff-early/mxu_tile

# Abstract for the top: LEF and a Liberty view for each corner (slow, typ, fast)
# write_timing_model counts the clock port's driving cell into every arc, so
# the views come from a copy of the stage's SDC without set_driving_cell.
# Each corner gets a session of its own, since with several loaded the fast
# view takes the slow clock-to-output. TILE_VIEW_STAGE=4_cts gives the top the
# built tree's latency before the tile is routed.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_STEM = $(firstword $(subst _, ,$(TILE_VIEW_STAGE)))_abstract

tile-abstract:
	cd $(TILE_RESULTS) && ln -sf $(TILE_VIEW_STAGE).odb $(TILE_VIEW_STEM).odb \
		&& grep -v '^set_driving_cell' $(TILE_VIEW_STAGE).sdc > $(TILE_VIEW_STEM).sdc \
		&& if [ -f $(TILE_VIEW_STAGE).spef ]; then ln -sf $(TILE_VIEW_STAGE).spef $(TILE_VIEW_STEM).spef; fi
	for corner in slow typ fast; do \
		$(TILE_ORFS) do-generate_abstract \
			ABSTRACT_SOURCE=$(TILE_VIEW_STEM) CORNERS=$$corner || exit 1; \
	done

# Layout picture of the routed tile for the documents
tile-image:
	cd $(TILE_ROOT) && IMG_ODB=$(TILE_RESULTS)/6_final.odb IMG_OUT=doc/images/tile_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/images/layout_picture.tcl
