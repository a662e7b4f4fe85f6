# Mondulkiro-MXU: tests, flows and sign-off of both levels
SHELL := /bin/bash
.DEFAULT_GOAL := help

PYTHON ?= python3
SIGNOFF_CORES ?= 8

help:
	@echo "make ci               CI: model tests, function checks, tile flow to global placement, early checks"
	@echo "make cases            regenerate the testbench's case files"
	@echo "make model-test       reference model tests"
	@echo "make signoff          every level from a clean checkout to GDS, then the sign-off command and own scripts"

ci:
	scripts/ci.sh

model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tests/cases/gen_cases.py

-include flow/mxu_tile/tile.mk
-include flow/mxu_cluster/cluster.mk
-include flow/verify.mk

.PHONY: help ci model-test cases
