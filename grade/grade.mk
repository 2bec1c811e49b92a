# ============================================================================
# grade.mk  Design copy and checks of the 1.1 GHz grade
# ============================================================================

GRADE_SRC      := build/m2l_1100/src
GRADE_SRC_1000 := build/m2l_1100/src_1000
GRADE_PERIOD   := 0.909

.PHONY: m2l_1100-src m2l_1100-bench m2l_1100-bench-1000

# The 1.1 patched copy with the grade's patches and its clock. The bench
# patch of the step start follows, because the copy script applies exactly
# the patches of 1.1 and the grade.
STEP_START_PATCH := tb/step_start.patch

m2l_1100-src:
	$(PYTHON) grade/design_copy.py --out $(GRADE_SRC) --period $(GRADE_PERIOD)
	patch -p1 --forward --no-backup-if-mismatch -s -d $(GRADE_SRC) < $(STEP_START_PATCH)

# The grade's bench at 0.909 ns, and the same bench at 1.0 ns
m2l_1100-bench: m2l_1100-src
	signoff run signoff/m2l_1100.toml --only lock,design,bench,coverage,mutants --out build/signoff/m2l_1100_bench -j 4

m2l_1100-bench-1000:
	$(PYTHON) grade/design_copy.py --out $(GRADE_SRC_1000) --period 1.0
	patch -p1 --forward --no-backup-if-mismatch -s -d $(GRADE_SRC_1000) < $(STEP_START_PATCH)
	signoff run signoff/m2l_1100.toml -D copy=$(GRADE_SRC_1000) --only lock,design,bench --out build/signoff/m2l_1100_bench_1000 -j 4

# SRAM views without power of their own, and their fault test
GRADE_VIEWS := build/m2l_1100/sram_views

.PHONY: m2l_1100-views m2l_1100-views-fault

m2l_1100-views:
	$(PYTHON) grade/sram_views.py --out $(GRADE_VIEWS)

m2l_1100-views-fault:
	$(PYTHON) tests/sram_views_fault.py

# ----------------------------------------------------------------------------
# Paths at 909 ps on the routed 1.1 database
# ----------------------------------------------------------------------------
# Sign-off's timing of the 1.1 layout with the grade's constraints, then the
# failing endpoints by class in each mode and corner, the hold slack of the
# same endpoints at FF, and a what-if swap of their cells to SLVT. No repair
# is made and nothing is written back to the database.
GRADE_TIMING := build/signoff/m2l_1100_timing
GRADE_PATHS  := build/m2l_1100/paths
GRADE_MARGIN_PS ?= 25
PATHS = openroad -no_splash -no_init -threads 1 -exit grade/paths.tcl

.PHONY: m2l_1100-timing m2l_1100-paths

m2l_1100-timing: m2l_1100-src m2l_1100-views
	-signoff run signoff/m2l_1100.toml -D round=$(GRADE_START) --only timing --out $(GRADE_TIMING) -j 4
	test -f $(GRADE_TIMING)/report.json

m2l_1100-paths: m2l_1100-timing
	rm -rf $(GRADE_PATHS)
	mkdir -p $(GRADE_PATHS)
	set -e; for mode in func shift; do for corner in SS FF; do \
	  M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_MODE=$$mode M2L_PATHS_CORNER=$$corner \
	    M2L_PATHS_OUT=$(GRADE_PATHS)/failing $(PATHS) > $(GRADE_PATHS)/setup_$${mode}_$${corner}.log 2>&1 || \
	    { tail $(GRADE_PATHS)/setup_$${mode}_$${corner}.log; exit 1; }; \
	  done; \
	  M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_MODE=$$mode M2L_PATHS_CORNER=FF M2L_PATHS_CHECK=hold \
	    M2L_PATHS_ENDPOINTS=$(GRADE_PATHS)/failing/setup_$${mode}_SS.tsv \
	    M2L_PATHS_CELLS=$(GRADE_PATHS)/failing/cells_$${mode}_SS.tsv \
	    M2L_PATHS_OUT=$(GRADE_PATHS)/failing $(PATHS) > $(GRADE_PATHS)/hold_$${mode}_FF.log 2>&1 || \
	    { tail $(GRADE_PATHS)/hold_$${mode}_FF.log; exit 1; }; \
	done
	set -e; for set in failing margin; do \
	  if [ $$set = margin ]; then \
	    M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_BELOW_PS=$(GRADE_MARGIN_PS) \
	      M2L_PATHS_OUT=$(GRADE_PATHS)/margin $(PATHS) > $(GRADE_PATHS)/list_margin.log 2>&1 || \
	      { tail $(GRADE_PATHS)/list_margin.log; exit 1; }; \
	  fi; \
	  M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_SWAP=$(GRADE_PATHS)/$$set/cells_func_SS.tsv \
	    M2L_PATHS_OUT=$(GRADE_PATHS)/$$set/swap $(PATHS) > $(GRADE_PATHS)/swap_$${set}_SS.log 2>&1 || \
	    { tail $(GRADE_PATHS)/swap_$${set}_SS.log; exit 1; }; \
	  M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_SWAP=$(GRADE_PATHS)/$$set/cells_func_SS.tsv \
	    M2L_PATHS_CORNER=FF M2L_PATHS_CHECK=hold \
	    M2L_PATHS_ENDPOINTS=$(GRADE_PATHS)/$$set/setup_func_SS.tsv \
	    M2L_PATHS_CELLS=$(GRADE_PATHS)/$$set/cells_func_SS.tsv \
	    M2L_PATHS_OUT=$(GRADE_PATHS)/$$set/swap $(PATHS) > $(GRADE_PATHS)/swap_$${set}_FF.log 2>&1 || \
	    { tail $(GRADE_PATHS)/swap_$${set}_FF.log; exit 1; }; \
	done
	grep -h -A12 'by class\|Worst\|Hold slack' $(GRADE_PATHS)/*.log | grep -v STA-1010 > $(GRADE_PATHS)/summary.txt

# ----------------------------------------------------------------------------
# The swap round (m2l 1.1 GHz Speed Grade Plan, section 5)
# ----------------------------------------------------------------------------
# The swaps are chosen on sign-off's timing of the start database, the routed
# 1.1 block, at SS for setup and at FF for hold, and then made in place on
# that database in the flow variant grade1100. The flow's final report and
# GDS steps follow. The start is timed by the grade's configuration with its
# round variable pointed back at the 1.1 results.
GRADE_START   := build/flow/results/asap7/m2l/eco1
GRADE_RESULTS := $(FLOW_WORK)/results/asap7/m2l/grade1100
GRADE_LOGS    := $(FLOW_WORK)/logs/asap7/m2l/grade1100
GRADE_REPORTS := $(FLOW_WORK)/reports/asap7/m2l/grade1100
GRADE_SWAPS   := build/m2l_1100/swaps

GRADE_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/grade/config.mk \
             WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=grade1100

.PHONY: m2l_1100-swaps m2l_1100-round m2l_1100-final m2l_1100-slack m2l_1100-eco

# The choice: sign-off's timing of the start, then alternating sessions.
# The environment can set M2L_SWAP_SETUP_PS (25 ps), M2L_SWAP_HOLD_PS (12 ps),
# M2L_SWAP_ITERATIONS (8) and M2L_SWAP_ROUNDS (40).
m2l_1100-swaps: m2l_1100-timing
	bash grade/swap_choose.sh $(GRADE_TIMING) $(GRADE_SWAPS)
	test -f $(GRADE_SWAPS)/set.tsv

# The round runs a copy of its script, because the tool reads a script as
# it goes and an edit during a run breaks it.
m2l_1100-round: m2l_1100-swaps
	rm -rf $(GRADE_RESULTS) $(GRADE_LOGS) $(GRADE_REPORTS) $(FLOW_WORK)/objects/asap7/m2l/grade1100
	mkdir -p $(GRADE_RESULTS) $(GRADE_LOGS) $(GRADE_REPORTS)
	cp grade/eco_round.tcl $(GRADE_RESULTS)/
	$(GRADE_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(GRADE_RESULTS)/eco_round.tcl \
	  RUN_LOG_NAME_STEM=5_grade_round \
	  M2L_GRADE_START=../eco1/6_final.odb M2L_GRADE_START_SDC=../eco1/6_final.sdc \
	  M2L_GRADE_SET=$(CURDIR)/$(GRADE_SWAPS)/set.tsv
	test -f $(GRADE_RESULTS)/5_route.odb

# Final report, netlist, parasitics and GDS of the round's database
m2l_1100-final: m2l_1100-round
	$(GRADE_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds
	test -f $(GRADE_RESULTS)/6_final.gds

# The flow's own extracted slack of the start and of the result, each in a
# session of its own, with the design copy's constraints. One extraction
# serves both corners there, so these figures are compared only with each
# other; the grade's aims are judged in sign-off's figures (finding H5).
m2l_1100-slack:
	$(GRADE_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/slack.tcl RUN_LOG_NAME_STEM=grade_slack_before \
	  M2L_SLACK_ODB=../eco1/6_final.odb M2L_SLACK_SDC=../eco1/6_final.sdc \
	  M2L_SLACK_LABEL="1.1 database at 909 ps" M2L_SLACK_REPORT=$(GRADE_REPORTS)/grade_slack_before.rpt
	$(GRADE_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/slack.tcl RUN_LOG_NAME_STEM=grade_slack_after \
	  M2L_SLACK_ODB=6_final.odb M2L_SLACK_SDC=6_final.sdc \
	  M2L_SLACK_LABEL="grade database at 909 ps" M2L_SLACK_REPORT=$(GRADE_REPORTS)/grade_slack_after.rpt

m2l_1100-eco: m2l_1100-final m2l_1100-slack

# ----------------------------------------------------------------------------
# Pictures of the grade's layout
# ----------------------------------------------------------------------------
# The routed grade by lane, and its swapped cells by the class of the start's
# path through them (grade/swap_classes.py on a paths session under +60 ps).
GRADE_CLASSED := $(GRADE_PATHS)/start_60

.PHONY: m2l_1100-images

m2l_1100-images:
	test -f $(GRADE_SWAPS)/set.tsv
	mkdir -p $(GRADE_PATHS)
	M2L_PATHS_SIGNOFF=$(GRADE_TIMING) M2L_PATHS_BELOW_PS=60 M2L_PATHS_OUT=$(GRADE_CLASSED) \
	  $(PATHS) > $(GRADE_PATHS)/start_60.log 2>&1 || { tail $(GRADE_PATHS)/start_60.log; exit 1; }
	$(PYTHON) grade/swap_classes.py $(GRADE_SWAPS)/set.tsv $(GRADE_CLASSED)/cells_func_SS.tsv \
	  --out $(GRADE_SWAPS)/set_classes.tsv | tee $(GRADE_SWAPS)/classes.txt
	QT_QPA_PLATFORM=offscreen M2L_IMAGE_ODB=$(GRADE_RESULTS)/6_final.odb M2L_IMAGE=build/m2l_1100/m2l_1100_routed.png \
	  openroad -no_init -exit flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen M2L_IMAGE_ODB=$(GRADE_RESULTS)/6_final.odb M2L_PATHS_CELLS=$(GRADE_SWAPS)/set_classes.tsv \
	  M2L_IMAGE=build/m2l_1100/m2l_1100_swaps.png openroad -no_init -exit grade/paths_image.tcl
	convert build/m2l_1100/m2l_1100_routed.png -resize 640x -colors 256 doc/images/m2l_1100_routed.png
	cp build/m2l_1100/m2l_1100_swaps.png doc/images/m2l_1100_swaps.png

# The choice, the classes and the round fail on bad inputs (on a build of
# make signoff, after m2l_1100-eco)
.PHONY: m2l_1100-round-fault

m2l_1100-round-fault:
	bash tests/grade_round_fault.sh
