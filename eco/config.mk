# ============================================================================
# config.mk  ORFS settings of the release 1.1 ECO synthesis
# ============================================================================
# The 1.0 settings unchanged, with the patched copy of the RTL as sources.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

export VERILOG_FILES = $(sort $(wildcard $(M2L_ROOT)/build/eco1/src/rtl/*.sv))
