# Mondulkiro-MXU: tests, flows and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CORES ?= 8

help:
	@echo "make ci               CI: model tests, function checks, tile flow to global placement, early checks"
	@echo "make cases            regenerate the testbench's case files"
	@echo "make model-test       reference model tests"
	@echo "make tile-place       tile flow through placement (flow/mxu_tile/tile.mk has the later stages)"
	@echo "make cluster-place    top flow through placement on the tile's views"
	@echo "make verify           own netlist simulations, flat timing, measures and combined IR (flow/verify.mk)"
	@echo "make cluster-image    layout picture of the routed top for the README"
	@echo "make signoff          both levels to GDS, the tile's views, the sign-off command at both levels, make verify"

ci:
	scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/gen_cases.py

# Both levels from their sources to GDS, then the sign-off command at each
# level and the own checks. It takes hours and runs outside CI. Every step
# runs, and any failure fails the target.
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-abstract
	$(MAKE) cluster-final
	$(MAKE) cluster-eco
	@failed=0; \
	signoff run signoff/mxu_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/mxu_tile || failed=1; \
	signoff run signoff/mxu_cluster.toml -j $(SIGNOFF_CORES) --out build/signoff/mxu_cluster || failed=1; \
	$(MAKE) -k verify || failed=1; \
	exit $$failed

-include flow/mxu_tile/tile.mk
-include flow/mxu_cluster/cluster.mk
-include flow/verify.mk

.PHONY: help ci model-test cases signoff
