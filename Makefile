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
	bash tests/fourstate/powerup.sh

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

.PHONY: drc-review-1.1 drc-review-1.2

drc-review:
	$(MAKE) drc-review-1.1
	$(MAKE) drc-review-1.2

drc-review-1.1:
	set -e; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/m2l_eco1.toml --only drc --seed $$seed --out build/signoff/drc_seed$$seed -j $(DRC_THREADS); \
	done
	M2L_BOXES_ODB=build/flow/results/asap7/m2l/eco1/6_final.odb openroad -no_init -exit scripts/macro_boxes.tcl > build/signoff/drc_boxes.txt
	$(KLAYOUT_PYTHON) tests/drc_windows_fault.py
	set -o pipefail; $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 165.888 118.53 --boxes build/signoff/drc_boxes.txt \
	  build/signoff/m2l_eco1 $(foreach seed,$(DRC_SEEDS),build/signoff/drc_seed$(seed)) | tee build/signoff/drc_windows.txt

# The 1.2 layout (m2l_1100) is drawn until the two northwest windows, which
# no draw of 1.1 reached, are both reached, or DRC12_SEEDS runs out. Two
# draws run at a time to stay within six cores beside other runs; in run 30
# a draw took 6 to 10 minutes. After each draw, scripts/drc_windows.py
# exits 3 while a watched window is not reached, and the next draw starts.
DRC12_CONFIG := signoff/m2l_1100.toml
DRC12_ODB    := build/flow/results/asap7/m2l/grade1100/6_final.odb
DRC12_SEEDS  ?= $(shell seq 2 49)
DRC12_DRAWS  ?= 2
DRC12_WATCH  ?= 0,10 0,11

drc-review-1.2:
	mkdir -p build/signoff
	M2L_BOXES_ODB=$(DRC12_ODB) openroad -no_init -exit scripts/macro_boxes.tcl > build/signoff/drc12_boxes.txt
	$(KLAYOUT_PYTHON) tests/drc_windows_fault.py
	rm -f build/signoff/drc12_windows.txt

	# draw pool, stopped when every watched window is reached or a draw fails
	set -u; seeds=($(DRC12_SEEDS)); declare -A seed_of; finished=(); \
	next=0; running=0; failed=0; result=3; \
	while :; do \
	  while [ $$result -eq 3 ] && [ $$failed -eq 0 ] && [ $$running -lt $(DRC12_DRAWS) ] && [ $$next -lt $${#seeds[@]} ]; do \
	    seed=$${seeds[$$next]}; next=$$((next + 1)); \
	    signoff run $(DRC12_CONFIG) --only drc --seed $$seed --out build/signoff/drc12_seed$$seed -j $(DRC_THREADS) \
	      > build/signoff/drc12_seed$$seed.log 2>&1 & \
	    seed_of[$$!]=$$seed; running=$$((running + 1)); \
	    echo "$$(date -u +%H:%M) drc draw of seed $$seed started (pid $$!)"; \
	  done; \
	  [ $$running -gt 0 ] || break; \
	  wait -n -p pid; code=$$?; running=$$((running - 1)); seed=$${seed_of[$$pid]}; \
	  echo "$$(date -u +%H:%M) drc draw of seed $$seed ended: $$(tail -n 1 build/signoff/drc12_seed$$seed.log)"; \
	  if [ $$code -ne 0 ]; then failed=1; continue; fi; \
	  finished+=($$seed); \
	  result=0; \
	  $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 165.888 118.53 --boxes build/signoff/drc12_boxes.txt \
	    $(addprefix --watch ,$(DRC12_WATCH)) $$(printf 'build/signoff/drc12_seed%s\n' $$(printf '%s\n' "$${finished[@]}" | sort -n)) \
	    > build/signoff/drc12_windows.txt || result=$$?; \
	  if [ $$result -ne 0 ] && [ $$result -ne 3 ]; then failed=1; fi; \
	done; \
	cat build/signoff/drc12_windows.txt; \
	echo "draws of the 1.2 layout: $${#finished[@]} passed, failed: $$failed"; \
	[ $$failed -eq 0 ]

	# cells and pins of the watched windows
	set -o pipefail; M2L_WINDOWS_ODB=$(DRC12_ODB) M2L_WINDOWS="$(DRC12_WATCH)" openroad -no_init -exit scripts/window_cells.tcl \
	  | tee build/signoff/drc12_watched_cells.txt
