# ============================================================================
# Makefile  Build, test and sign-off targets of the m2l block
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/m2l.toml

.PHONY: all model test-model bench function fourstate ci signoff drc-review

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
# 1.1 GHz grade
# ----------------------------------------------------------------------------
include grade/grade.mk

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

# ----------------------------------------------------------------------------
# Review of more drc windows
# ----------------------------------------------------------------------------
# Each sign-off run checks a draw of the die's windows. More draws of the
# routed 1.1 block, on a build of make signoff, are counted by window here.
# This is a review and no sign-off. At 3 cores a draw takes 5 to 10 minutes,
# so the 23 draws take about three hours.
DRC_SEEDS   ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24
DRC_THREADS ?= 3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

drc-review:
	set -e; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/m2l_eco1.toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed -j $(DRC_THREADS); \
	done
	M2L_BOXES_ODB=build/flow/results/asap7/m2l/eco1/6_final.odb openroad -no_init -exit scripts/macro_boxes.tcl > build/signoff/drc_boxes.txt
	$(KLAYOUT_PYTHON) tests/drc_windows_fault.py
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 165.888 118.53 --boxes build/signoff/drc_boxes.txt \
	  build/signoff/m2l_eco1 $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)) | tee build/signoff/drc_windows.txt
