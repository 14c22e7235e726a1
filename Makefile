# Slaney-BNR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/slaney_bnr.toml

.PHONY: all ci cases model-test unit bench bench-mutants bench-eco2 eco2-proof crossing-check early test-scorers handoff handoff-views handoff-eco2 signoff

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

# Release 1.1: functional ECO 2 on release 1.0's database, and its views
ECO2_HANDOFF = HANDOFF_DIR=$(CURDIR)/build/handoff-eco2 HANDOFF_WORK=$(CURDIR)/build/handoff-eco2-work \
	FLOW_RESULTS=$(ECO2_RESULTS)

handoff-eco2: eco2
	$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF)

bench-eco2: eco2-rtl
	signoff run signoff/slaney_bnr_eco2.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench-eco2

# Prove that the port registers equal the gated handshakes of the same RTL in every cycle
eco2-proof: eco2-rtl
	tests/port_registers/run.sh $(ECO2_RTL_DIR) build/eco2-proof

# Check that each asynchronous input passes a two-flop synchronizer on clk, in release 1.1's RTL. Release 1.0
# fails it, since its bist_mode reaches the input's ready register directly.
crossing-check: eco2-rtl
	FLOW_HOME=$(FLOW_HOME) tests/crossing/run.sh $(ECO2_RTL_DIR) build/crossing

# Rebuild release 1.0 to GDS and then release 1.1, and run the sign-off command and the project's own checks on
# both. SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff: handoff handoff-eco2
	FLOW_RESULTS=$(FLOW_RESULTS) JOBS=$(JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh; \
	release=$$?; \
	FLOW_RESULTS=$(ECO2_RESULTS) JOBS=$(JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" CONFIG=signoff/slaney_bnr_eco2.toml \
		OWN_DIR=build/signoff-own-eco2 SYNTH_NETLIST=$(ECO2_SYNTH) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
		ABSTRACT_VIEWS=$(CURDIR)/build/handoff-eco2 ABSTRACT_HANDOFF_WORK=$(CURDIR)/build/handoff-eco2-work \
		ABSTRACT_RUN=release-1.1 PROOF_RTL=$(ECO2_RTL_DIR) scripts/signoff.sh; \
	eco=$$?; \
	echo "signoff: release 1.0 exit $$release, release 1.1 exit $$eco"; \
	[ $$release -eq 0 ] && [ $$eco -eq 0 ]
