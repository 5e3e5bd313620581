# Gislaved-BTF build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tb/tb.mk
include flow/flow.mk
include scripts/checks/checks.mk
include scripts/views/views.mk
include 4l/4l.mk
include lp/lp.mk

.PHONY: help model-test signoff-function ci a1-gate-tables

help:
	@echo "make cases             regenerate tests/cases from the reference model"
	@echo "make bench             run every testbench run on the RTL with Verilator"
	@echo "make model-test        run the reference model's own tests"
	@echo "make synth | floorplan | gpl | place   run the flow to that stage in build/flow"
	@echo "make check-floorplan | check-slices     hold the placed design to the floorplan and slice targets"
	@echo "make signoff-function  sign-off checks that need only the sources"
	@echo "make ci                what CI runs"

# Run the model's own tests
model-test:
	python3 -m pytest tests/test_model.py -q

# Run the sign-off checks that need only the sources
signoff-function:
	signoff run signoff/btf.toml --only lock,design,bench,mutants,coverage --out build/signoff_function

ci:
	bash scripts/ci.sh

# Revision A1's gate tables from its logic table
a1-gate-tables:
	python3 scripts/docs/a1_gate_tables.py --logic eco/a1/logic.tsv --document doc/revision_a1.rst
