# Mondulkiro-MXU: tests, flows and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CORES ?= 8
# Beside the top's flow (8 threads), the tile's sign-off takes the rest of
# the machine's 15 cores.
SIGNOFF_TILE_CORES ?= 6
# Extra flags of both sign-off runs: --record, or --release. The sign-off
# command refuses the two together, since a release run compares its
# figures with those that a recording run wrote.
SIGNOFF_FLAGS ?=

help:
	@echo "make ci               CI: model tests, function checks, tile flow to global placement, early checks"
	@echo "make cases            regenerate the testbench's case files"
	@echo "make model-test       reference model tests"
	@echo "make tile-place       tile flow through placement (flow/mxu_tile/tile.mk has the later stages)"
	@echo "make cluster-place    top flow through placement on the tile's views"
	@echo "make verify           own netlist simulations, flat timing, measures and combined IR (flow/verify.mk)"
	@echo "make cluster-image    layout picture of the routed top for the README"
	@echo "make signoff          both levels to GDS, the tile's views, the sign-off command at both levels, make verify"
	@echo "make ir-maps          drop maps and reports of both rails from the sign-off runs (flow/ir.mk)"
	@echo "make handoff          hand-off views of both levels into build/handoff (flow/handoff.mk)"

ci:
	scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Both levels from their sources to GDS, then the sign-off command at each
# level and the own checks. It takes hours and runs outside CI. The tile's
# sign-off runs beside the top's flow, since the top needs only the tile's
# views. Every stage runs, any failure fails the target, and each stage's
# wall time goes to build/signoff_stages.csv.
STAGE = scripts/stage_time.sh

signoff:
	rm -f build/signoff_stages.csv
	$(STAGE) tile_final $(MAKE) tile-final
	$(STAGE) tile_abstract $(MAKE) tile-abstract
	@failed=0; \
	$(STAGE) tile_signoff signoff run signoff/mxu_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TILE_CORES) --out build/signoff/mxu_tile \
		> build/signoff_tile.log 2>&1 & tile=$$!; \
	$(STAGE) cluster_final $(MAKE) cluster-final || failed=1; \
	$(STAGE) cluster_eco $(MAKE) cluster-eco || failed=1; \
	wait $$tile || failed=1; \
	tail -n 3 build/signoff_tile.log; \
	$(STAGE) cluster_signoff signoff run signoff/mxu_cluster.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/mxu_cluster \
		|| failed=1; \
	$(STAGE) verify $(MAKE) -k verify || failed=1; \
	cat build/signoff_stages.csv; \
	exit $$failed

-include flow/mxu_tile/tile.mk
-include flow/mxu_cluster/cluster.mk
-include flow/verify.mk
-include flow/ir.mk
-include flow/handoff.mk

.PHONY: help ci model-test cases signoff
