# Slaney-BNR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/slaney_bnr.toml

.PHONY: all ci cases model-test unit bench bench-mutants early test-scorers handoff handoff-views signoff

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
	$(MAKE) -C tests/unit all FLOW_HOME=$(FLOW_HOME)

# Top-level bench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/mutants

# Workload at the largest scorer count
test-scorers:
	FLOW_HOME=$(FLOW_HOME) tests/scorers/run.sh 12

# Constraints and taps of the placed design
early: gplace
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(JOBS)

-include flow/flow.mk

# Views for chip integration, each corner and mode in a session of its own
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff-work
HANDOFF_SESSION = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RESULTS=$(FLOW_RESULTS) \
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -threads $(NUM_CORES) -no_splash -exit $(CURDIR)/flow/handoff.tcl

handoff: final
	$(MAKE) --no-print-directory handoff-views

# The views alone, from the database in FLOW_RESULTS, with no flow stage run
handoff-views:
	test -f $(FLOW_RESULTS)/6_final.odb
	rm -f $(HANDOFF_DIR)/slaney_bnr_slow.spef $(HANDOFF_DIR)/slaney_bnr_fast.spef
	for corner in slow fast; do \
		for mode in func shift; do \
			HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_SESSION) || exit 1; \
		done; \
	done
	for mode in func bist shift; do \
		HANDOFF_STEP=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$$mode $(HANDOFF_SESSION) || exit 1; \
	done
	SCAN_DATABASE=$(FLOW_RESULTS)/6_final.odb SCAN_DESCRIPTION=$(HANDOFF_DIR)/scan_chains.txt \
		openroad -no_init -no_splash -exit flow/scan_chains.tcl

# Rebuild to GDS, then run the sign-off command and the project's own checks. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
signoff: handoff
	FLOW_RESULTS=$(FLOW_RESULTS) JOBS=$(JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh
