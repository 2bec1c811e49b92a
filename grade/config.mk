# ============================================================================
# config.mk  ORFS settings of the grade's swap round
# ============================================================================
# The 1.0 settings unchanged, with the design copy's sources and its
# constraints at 909 ps (m2l 1.1 GHz Speed Grade Plan, sections 2 and 5).
# The round runs no synthesis, placement or routing; the flow's final report
# and GDS steps read these settings.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(M2L_ROOT)/build/m2l_1100/src/rtl/*.sv))
export SDC_FILE      = $(M2L_ROOT)/build/m2l_1100/src/constraints/m2l_func.sdc
export M2L_FLOW_SDC  = $(M2L_ROOT)/build/m2l_1100/src/constraints/m2l_flow.sdc
