# mxu_cluster top level through ORFS

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_WORK ?= $(CLUSTER_ROOT)/build/orfs/mxu_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/mxu_cluster/base
CLUSTER_CHECKS := $(CLUSTER_ROOT)/build/flow_cluster

# Runs are pinned to 8 threads so that they repeat exactly. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line, with DFFHQx4
# added: it has no scan twin.
CLUSTER_THREADS ?= 8
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CLUSTER_ROOT)/flow/mxu_cluster/config.mk \
	WORK_HOME=$(CLUSTER_WORK) \
	NUM_CORES=$(CLUSTER_THREADS) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)'

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-route cluster-final \
	cluster-synth-netlist cluster-placed-odb cluster-check-floorplan cluster-spine-route cluster-bump-sources \
	cluster-image cluster-eco cluster-eco-route grid-trial cluster-ci-floorplan cluster-ci-check-floorplan

# Synthesis alone needs no tile abstract; the database of the synthesized
# netlist (1_synth.odb) is made by the floorplan target, once the LEF exists.
cluster-synth:
	$(CLUSTER_ORFS) $(CLUSTER_RESULTS)/1_2_yosys.v

cluster-floorplan: cluster-synth
	$(CLUSTER_ORFS) floorplan

cluster-place: cluster-floorplan
	$(CLUSTER_ORFS) place

# Each later stage is one call of the flow, which builds the stages before
# it: a second call found the libraries newer than the global placement
# and placed the top again.
cluster-cts: cluster-synth
	$(CLUSTER_ORFS) cts

cluster-route: cluster-synth
	$(CLUSTER_ORFS) route

# Routed database, SPEF and GDS with the tile's own GDS merged
cluster-final: cluster-synth
	$(CLUSTER_ORFS) finish

# Timing ECO on the routed top: from a copy of the final database to a new
# 6_1_fill.odb, then the flow's final report and GDS again. Each stage of
# eco_timing.tcl is a session of its own with one corner loaded.
CLUSTER_ECO_STAGES := design hold setup hold shift

cluster-eco:
	cd $(CLUSTER_RESULTS) && cp 6_final.odb 6_0_pre_eco.odb && cp 6_final.sdc 6_0_pre_eco.sdc \
		&& cp 6_final.spef 6_0_pre_eco.spef && cp 6_0_pre_eco.odb 6_0_eco.odb && rm -f 6_0_eco_nets.txt
	set -e; step=0; for stage in $(CLUSTER_ECO_STAGES); do \
		step=$$((step + 1)); \
		ECO_STAGE=$$stage $(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/mxu_cluster/eco_timing.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_$${step}_$$stage; \
	done
	$(MAKE) --no-print-directory cluster-eco-route
	$(CLUSTER_ORFS) do-6_report do-gds

# The ECO's detailed routing, in up to three sessions: a session that stops
# on a pin without an access point (DRT-1231) adds that pin's net to the
# touched nets and leaves 6_0_eco_retry, and the next one starts afresh.
CLUSTER_ECO_ROUTE_ATTEMPTS := 3

cluster-eco-route:
	cd $(CLUSTER_RESULTS) && rm -f 6_0_eco_retry
	for attempt in $$(seq $(CLUSTER_ECO_ROUTE_ATTEMPTS)); do \
		if ECO_STAGE=route $(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/flow/mxu_cluster/eco_timing.tcl \
			RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt; then exit 0; fi; \
		if [ ! -f $(CLUSTER_RESULTS)/6_0_eco_retry ]; then exit 1; fi; \
		rm -f $(CLUSTER_RESULTS)/6_0_eco_retry; \
	done; \
	echo "cluster-eco-route: no attempt of $(CLUSTER_ECO_ROUTE_ATTEMPTS) routed"; exit 1
	$(CLUSTER_ORFS) do-6_report do-gds

# Paths that other steps read
cluster-synth-netlist:
	@echo $(CLUSTER_RESULTS)/1_2_yosys.v

cluster-placed-odb:
	@echo $(CLUSTER_RESULTS)/3_place.odb

# Floorplan and scan targets of the placed top
cluster-check-floorplan:
	mkdir -p $(CLUSTER_CHECKS)
	set -o pipefail; cd $(CLUSTER_ROOT) && FLOORPLAN_LEVEL=mxu_cluster FLOORPLAN_ODB=$(CLUSTER_RESULTS)/3_place.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(CLUSTER_CHECKS)/check_floorplan.log

# Floorplan and grid of the top in CI, which places the tile but does not
# route it. The tile's abstract comes from its globally placed database, and
# the top is built from synthesis in a folder of its own, so that the full
# flow's tile views and results stay as they are.
CLUSTER_CI_WORK ?= $(CLUSTER_ROOT)/build/ci/mxu_cluster
CLUSTER_CI_TILE_ODB ?= $(CLUSTER_ROOT)/build/orfs/mxu_tile/results/asap7/mxu_tile/base/3_3_place_gp.odb

cluster-ci-floorplan:
	rm -rf $(CLUSTER_CI_WORK)
	mkdir -p $(CLUSTER_CI_WORK)/tile
	cd $(CLUSTER_ROOT) && ABSTRACT_ODB=$(CLUSTER_CI_TILE_ODB) ABSTRACT_LEF=$(CLUSTER_CI_WORK)/tile/mxu_tile.lef \
		openroad -exit -no_init flow/mxu_cluster/ci_abstract.tcl
	test -s $(CLUSTER_CI_WORK)/tile/mxu_tile.lef
	$(MAKE) --no-print-directory -C $(CLUSTER_ROOT) cluster-floorplan \
		CLUSTER_WORK=$(CLUSTER_CI_WORK) MXU_TILE_VIEWS=$(CLUSTER_CI_WORK)/tile

cluster-ci-check-floorplan:
	cd $(CLUSTER_ROOT) && FLOORPLAN_LEVEL=mxu_cluster FLOORPLAN_STAGE=floorplan \
		FLOORPLAN_ODB=$(CLUSTER_CI_WORK)/results/asap7/mxu_cluster/base/2_floorplan.odb \
		openroad -exit -no_init scripts/check_floorplan.tcl

# Global route of the placed top, with the spine's use beside the monitor
cluster-spine-route:
	mkdir -p $(CLUSTER_CHECKS)
	set -o pipefail; cd $(CLUSTER_ROOT) && SPINE_ODB=$(CLUSTER_RESULTS)/3_place.odb SPINE_OUT=$(CLUSTER_CHECKS) \
		openroad -exit -no_init -threads $(CLUSTER_THREADS) flow/mxu_cluster/spine_route.tcl 2>&1 \
		| tee $(CLUSTER_CHECKS)/spine_route.log

# Feed points for the sign-off drop analysis, as TOML lines for [power]
cluster-bump-sources:
	@set -o pipefail; cd $(CLUSTER_ROOT) && BUMP_ODB=$(CLUSTER_RESULTS)/3_place.odb \
		openroad -exit -no_init flow/mxu_cluster/bump_sources.tcl 2>/dev/null | sed -n 's/^toml: //p'

# Drop of a trial grid on the floorplan (scripts/ir/grid_trial.tcl): an
# estimate for comparing grids before the flow runs, not a sign-off figure.
# The powers default to the peak window's: a tile's (run tile_010) and the
# top's cells' (run cluster_010).
GRID_TRIAL_PDN ?= $(CLUSTER_ROOT)/flow/mxu_cluster/pdn.tcl
GRID_TRIAL_TILE_MW ?= 35.86
GRID_TRIAL_AON_MW ?= 12.4
GRID_TRIAL_RC ?= $(CLUSTER_ROOT)/scripts/ir/grid_trial_rc.tcl
GRID_TRIAL_OUT ?= $(CLUSTER_ROOT)/build/grid_trial

GRID_TRIAL_ODB ?= $(CLUSTER_RESULTS)/2_3_floorplan_tapcell.odb
GRID_TRIAL_NETS ?= VDD_TILE

grid-trial:
	GRID_TRIAL_ODB=$(abspath $(GRID_TRIAL_ODB)) GRID_TRIAL_PDN=$(if $(GRID_TRIAL_PDN),$(abspath $(GRID_TRIAL_PDN))) \
	GRID_TRIAL_NETS='$(GRID_TRIAL_NETS)' \
	GRID_TRIAL_TILE_MW=$(GRID_TRIAL_TILE_MW) GRID_TRIAL_AON_MW=$(GRID_TRIAL_AON_MW) \
	GRID_TRIAL_RC=$(abspath $(GRID_TRIAL_RC)) GRID_TRIAL_OUT=$(abspath $(GRID_TRIAL_OUT)) \
		$(CLUSTER_ORFS) run RUN_SCRIPT=$(CLUSTER_ROOT)/scripts/ir/grid_trial.tcl RUN_LOG_NAME_STEM=2_5_grid_trial

# Layout picture of the routed top for the documents
cluster-image:
	cd $(CLUSTER_ROOT) && IMG_ODB=$(CLUSTER_RESULTS)/6_final.odb IMG_OUT=doc/images/cluster_routed.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/images/layout_picture.tcl
	cd $(CLUSTER_ROOT) && convert doc/images/cluster_routed.png -resize 740x -colors 64 doc/images/cluster_routed.png
