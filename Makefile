# Slaney-BNR build

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
CONFIG := signoff/slaney_bnr.toml

.PHONY: all test cases model-test unit bench bench-mutants early floorplan-check test-scorers6 signoff clean

all: test

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# Unit tests of single units
unit:
	$(MAKE) -C tests/unit all

# Top-level bench through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

bench-mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

-include flow/flow.mk
