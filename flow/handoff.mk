# Hand-off views of both levels, built from each level's database of record

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_TILE_BASE ?= $(HANDOFF_ROOT)/build/orfs/mxu_tile/results/asap7/mxu_tile/base
HANDOFF_CLUSTER_BASE ?= $(HANDOFF_ROOT)/build/orfs/mxu_cluster/results/asap7/mxu_cluster/base
HANDOFF_TILE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/mxu_tile
HANDOFF_CLUSTER_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/mxu_cluster
HANDOFF_IR ?= $(HANDOFF_ROOT)/build/ir
HANDOFF_THREADS ?= 4

.PHONY: handoff handoff-tile handoff-cluster handoff-check

handoff: handoff-tile handoff-cluster

# GDS, netlists, SPEF and SDC of one level
# The netlists and the SPEF of each corner are the sign-off command's own,
# so they must have been written from this database: a sign-off run older
# than the database stops the target.
# $(1) level, $(2) ORFS results, $(3) sign-off outputs
define handoff_layout
	@test -f $(2)/6_final.odb || { echo "handoff $(1): no database $(2)/6_final.odb"; exit 1; }
	@for file in layout/final.v layout/final.pg.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
		test -f $(3)/$$file || { echo "handoff $(1): no $(3)/$$file, run the sign-off command on this database first"; exit 1; }; \
		test $(3)/$$file -nt $(2)/6_final.odb || { echo "handoff $(1): $(3)/$$file is older than $(2)/6_final.odb, run the sign-off command again"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)/$(1)
	mkdir -p $(HANDOFF_OUT)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	cp $(3)/layout/final.v $(HANDOFF_OUT)/$(1)/$(1).v
	cp $(3)/layout/final.pg.v $(HANDOFF_OUT)/$(1)/$(1).pg.v
	for corner in SS TT FF; do cp $(3)/parasitics/$$corner.spef $(HANDOFF_OUT)/$(1)/$(1)_$$corner.spef; done
	for mode in func shift; do cp $(HANDOFF_ROOT)/constraints/$(1).$$mode.sdc $(HANDOFF_OUT)/$(1)/; done
endef

# Tile
# The tile's LEF and Liberty are those that the top was built and timed
# with (make tile-abstract), so they are copied, once they are known to come
# from the final database.
handoff-tile:
	@test "$$(readlink $(HANDOFF_TILE_BASE)/6_abstract.odb)" = 6_final.odb \
		|| { echo "handoff mxu_tile: the views are not of 6_final, run make tile-abstract"; exit 1; }
	@for view in mxu_tile.lef mxu_tile_slow.lib mxu_tile_typ.lib mxu_tile_fast.lib; do \
		test $(HANDOFF_TILE_BASE)/$$view -nt $(HANDOFF_TILE_BASE)/6_final.odb \
			|| { echo "handoff mxu_tile: $$view is missing or older than 6_final.odb, run make tile-abstract"; exit 1; }; \
	done
	$(call handoff_layout,mxu_tile,$(HANDOFF_TILE_BASE),$(HANDOFF_TILE_SIGNOFF))
	cp $(addprefix $(HANDOFF_TILE_BASE)/,mxu_tile.lef mxu_tile_slow.lib mxu_tile_typ.lib mxu_tile_fast.lib) \
		$(HANDOFF_OUT)/mxu_tile/

# Cluster
# The flow's abstract step runs in a work folder of its own, on a link to
# the final database, the sign-off SPEF of the corner and a copy of the
# final SDC without set_driving_cell, because write_timing_model would count
# the clock port's driving cell into every arc. Each corner gets a session
# of its own, since with several corners loaded every view takes the slow
# clock-to-output. The cluster's configuration has no typical corner, so its
# libraries are given here.
HANDOFF_CLUSTER_WORK = $(HANDOFF_OUT)/work/mxu_cluster
HANDOFF_CLUSTER_RESULTS = $(HANDOFF_CLUSTER_WORK)/results/asap7/mxu_cluster/base
HANDOFF_CLUSTER_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/mxu_cluster/config.mk \
	WORK_HOME=$(HANDOFF_CLUSTER_WORK) \
	NUM_CORES=$(HANDOFF_THREADS) \
	MXU_TILE_VIEWS=$(HANDOFF_TILE_BASE) \
	'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(HANDOFF_TILE_BASE)/mxu_tile_typ.lib' \
	ABSTRACT_SOURCE=6_abstract

# A missing IR report stops the cluster's hand-off before anything is built
$(HANDOFF_IR)/%.rpt:
	@echo "handoff mxu_cluster: no IR report $@, write the IR reports (build/ir) first"; exit 1

handoff-cluster: $(HANDOFF_IR)/VDD_TILE.rpt $(HANDOFF_IR)/VDD_AON.rpt
	$(call handoff_layout,mxu_cluster,$(HANDOFF_CLUSTER_BASE),$(HANDOFF_CLUSTER_SIGNOFF))
	rm -rf $(HANDOFF_CLUSTER_WORK)
	mkdir -p $(HANDOFF_CLUSTER_RESULTS)
	ln -s $(HANDOFF_CLUSTER_BASE)/6_final.odb $(HANDOFF_CLUSTER_RESULTS)/6_abstract.odb
	grep -v '^set_driving_cell' $(HANDOFF_CLUSTER_BASE)/6_final.sdc > $(HANDOFF_CLUSTER_RESULTS)/6_abstract.sdc
	for corner in slow typ fast; do \
		code=$$(case $$corner in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac); \
		ln -sf $(HANDOFF_CLUSTER_SIGNOFF)/parasitics/$$code.spef $(HANDOFF_CLUSTER_RESULTS)/6_abstract.spef; \
		$(HANDOFF_CLUSTER_ORFS) do-generate_abstract CORNERS=$$corner > $(HANDOFF_CLUSTER_WORK)/abstract_$$corner.log 2>&1 \
			|| { echo "handoff mxu_cluster: the $$corner view failed, see $(HANDOFF_CLUSTER_WORK)/abstract_$$corner.log"; exit 1; }; \
		cp $(HANDOFF_CLUSTER_RESULTS)/mxu_cluster_$$corner.lib $(HANDOFF_OUT)/mxu_cluster/ || exit 1; \
	done
	cp $(HANDOFF_CLUSTER_RESULTS)/mxu_cluster.lef $(HANDOFF_OUT)/mxu_cluster/
	cp $(HANDOFF_ROOT)/flow/mxu_cluster.upf $(HANDOFF_OUT)/mxu_cluster/
	cp $(HANDOFF_IR)/VDD_TILE.rpt $(HANDOFF_IR)/VDD_AON.rpt $(HANDOFF_OUT)/mxu_cluster/

# Checks of the views
# Each level's LEF, Liberty and netlist must agree on every port, and the
# slow Liberty view must time under a small top. The UPF is read against
# the cluster's final netlist. Every check runs, and any failure fails the
# target.
#
# A renamed pin must fail the check. With a copy of the cluster's views whose LEF
# calls act_valid act_valid_in, the cluster's check ends in FAIL:
#   mkdir -p build/handoff/bad && cp build/handoff/mxu_cluster/mxu_cluster{.lef,.v,.pg.v,_slow.lib,_typ.lib,_fast.lib} build/handoff/bad
#   sed -i 's/\bact_valid\b/act_valid_in/' build/handoff/bad/mxu_cluster.lef
#   VIEWS_DIR=build/handoff/bad VIEWS_LEVEL=mxu_cluster \
#     sta -no_init -no_splash -exit scripts/handoff/check_views.tcl
# and the UPF check fails on a copy with a wrong element name:
#   sed 's/g_tile\[3\]\.u_tile /g_tile[3].u_tiles /' flow/mxu_cluster.upf > build/handoff/bad.upf
#   make handoff-check HANDOFF_UPF=build/handoff/bad.upf
HANDOFF_UPF ?= $(HANDOFF_OUT)/mxu_cluster/mxu_cluster.upf

handoff-check:
	@mkdir -p $(HANDOFF_OUT) && cd $(HANDOFF_ROOT) && failed=0; \
	for level in mxu_tile mxu_cluster; do \
		VIEWS_DIR=$(HANDOFF_OUT)/$$level VIEWS_LEVEL=$$level VIEWS_WORK=$(HANDOFF_OUT)/work \
			sta -no_init -no_splash -exit scripts/handoff/check_views.tcl > $(HANDOFF_OUT)/check_$$level.log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL)' $(HANDOFF_OUT)/check_$$level.log \
			|| { echo "FAIL check_views $$level: no verdict, see $(HANDOFF_OUT)/check_$$level.log"; failed=1; }; \
	done; \
	UPF_FILE=$(HANDOFF_UPF) UPF_ODB=$(HANDOFF_CLUSTER_BASE)/6_final.odb UPF_NETLIST=$(HANDOFF_OUT)/mxu_cluster/mxu_cluster.v \
		openroad -exit -no_init scripts/upf/check_upf.tcl > $(HANDOFF_OUT)/check_upf.log 2>&1 || failed=1; \
	grep -E '^(PASS|FAIL)' $(HANDOFF_OUT)/check_upf.log \
		|| { echo "FAIL check_upf: no verdict, see $(HANDOFF_OUT)/check_upf.log"; failed=1; }; \
	exit $$failed
