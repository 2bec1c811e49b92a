# ============================================================================
# Makefile  Build, test and sign-off targets of the m2l block
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/m2l.toml

.PHONY: all model test-model bench function fourstate ci signoff

all: place

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
model:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) -m pytest -q model

test-model:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

fourstate:
	bash tests/fourstate/run.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
include flow/flow.mk

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Release 1.1 ECO
# ----------------------------------------------------------------------------
include eco/eco.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# From a clean checkout: the flow to GDS with the ECO stage, the sign-off
# command with its figures recorded, the scan flush, the four-state check on
# the final netlist, the target and floorplan checks, and the hand-off views.
# It takes about two hours and runs outside CI.
signoff:
	bash scripts/signoff.sh
