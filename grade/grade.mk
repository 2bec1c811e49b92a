# ============================================================================
# grade.mk  Design copy and checks of the 1.1 GHz grade
# ============================================================================

GRADE_SRC      := build/m2l_1100/src
GRADE_SRC_1000 := build/m2l_1100/src_1000
GRADE_PERIOD   := 0.909

.PHONY: m2l_1100-src m2l_1100-bench m2l_1100-bench-1000

# The 1.1 patched copy with the grade's patches and its clock
m2l_1100-src:
	$(PYTHON) grade/design_copy.py --out $(GRADE_SRC) --period $(GRADE_PERIOD)

# The grade's bench at 0.909 ns, and the same bench at 1.0 ns
m2l_1100-bench: m2l_1100-src
	signoff run signoff/m2l_1100.toml --only lock,design,bench,coverage,mutants --out build/signoff/m2l_1100_bench -j 4

m2l_1100-bench-1000:
	$(PYTHON) grade/design_copy.py --out $(GRADE_SRC_1000) --period 1.0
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
	-signoff run signoff/m2l_1100.toml --only timing --out $(GRADE_TIMING) -j 4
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
