# Slaney-BNR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/slaney_bnr.toml

.PHONY: all ci cases model-test unit bench bench-mutants early test-scorers handoff signoff

all: ci

# Everything that CI runs, with a closing count
ci:
	scripts/ci.sh

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

# Unit tests of single units
unit:
	$(MAKE) -C tests/unit all

# Top-level bench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/mutants

# Workload at the largest scorer count
test-scorers:
	tests/scorers/run.sh 12

# Constraints and taps of the placed design
early: gplace
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS)

-include flow/flow.mk

# Views for chip integration, one corner a session
HANDOFF_DIR ?= $(CURDIR)/build/handoff
handoff: final
	for corner in slow fast; do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RESULTS=$(FLOW_RESULTS) PROJECT_DIR=$(CURDIR) \
		openroad -no_splash -exit flow/handoff.tcl || exit 1; \
	done
	SCAN_DATABASE=$(FLOW_RESULTS)/6_final.odb SCAN_DESCRIPTION=$(HANDOFF_DIR)/scan_chains.txt \
		openroad -no_init -no_splash -exit flow/scan_chains.tcl

# Rebuild to GDS, then run the sign-off command and the project's own checks
signoff: handoff
	FLOW_RESULTS=$(FLOW_RESULTS) JOBS=$(JOBS) scripts/signoff.sh
