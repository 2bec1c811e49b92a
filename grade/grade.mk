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
