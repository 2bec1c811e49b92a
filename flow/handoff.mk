# ============================================================================
# handoff.mk  Views of the routed block for chip integration
# ============================================================================

HANDOFF_RESULTS  ?= build/flow/results/asap7/m2l/base
HANDOFF_OUT      ?= build/handoff
HANDOFF_RUN      ?= the flow build of commit $(shell git rev-parse --short HEAD)
HANDOFF_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
# The folder of the signed-off constraints: the grade gives its design copy's
HANDOFF_SDC_DIR  ?= constraints

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
              HANDOFF_OUT=$(HANDOFF_OUT) \
              HANDOFF_RUN='$(HANDOFF_RUN)' \
              HANDOFF_PLATFORM=$(HANDOFF_PLATFORM)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# One log for each session; on failure its tail is shown
define handoff_session
	@echo "handoff: $(1) ($(3)), log $(HANDOFF_OUT)/logs/$(1).log"
	@$(HANDOFF_ENV) $(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_OUT)/logs/$(1).log 2>&1 \
	  || { tail -20 $(HANDOFF_OUT)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }
	@grep '^HANDOFF' $(HANDOFF_OUT)/logs/$(1).log
endef

.PHONY: handoff handoff-check handoff-fault

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# GDS as the flow wrote it, the abstract, netlists and parasitics, each
# mode's constraints as signed off and resolved at SS and FF, and the timing
# models at SS and FF, each written in a session with its corner alone.
handoff:
	@case "$(HANDOFF_OUT)" in build/handoff*) ;; *) echo "handoff: HANDOFF_OUT must lie under build/handoff"; exit 1 ;; esac
	@for file in 6_final.odb 6_final.gds; do \
	  test -f $(HANDOFF_RESULTS)/$$file || { echo "handoff: $(HANDOFF_RESULTS)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/logs $(HANDOFF_OUT)/work
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/m2l.gds
	cp $(HANDOFF_SDC_DIR)/m2l_func.sdc $(HANDOFF_SDC_DIR)/m2l_shift.sdc $(HANDOFF_OUT)/
	$(call handoff_session,views,,flow/handoff_views.tcl)
	$(call handoff_session,sdc_func_ss,HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_SDC=$(HANDOFF_SDC_DIR)/m2l_func.sdc,flow/handoff_sdc.tcl)
	$(call handoff_session,sdc_func_ff,HANDOFF_MODE=func HANDOFF_CORNER=ff HANDOFF_SDC=$(HANDOFF_SDC_DIR)/m2l_func.sdc,flow/handoff_sdc.tcl)
	$(call handoff_session,sdc_shift_ss,HANDOFF_MODE=shift HANDOFF_CORNER=ss HANDOFF_SDC=$(HANDOFF_SDC_DIR)/m2l_shift.sdc,flow/handoff_sdc.tcl)
	$(call handoff_session,sdc_shift_ff,HANDOFF_MODE=shift HANDOFF_CORNER=ff HANDOFF_SDC=$(HANDOFF_SDC_DIR)/m2l_shift.sdc,flow/handoff_sdc.tcl)
	$(call handoff_session,model_ss,HANDOFF_CORNER=ss,flow/handoff_model.tcl)
	$(call handoff_session,model_ff,HANDOFF_CORNER=ff,flow/handoff_model.tcl)
	$(call handoff_session,readback,,flow/handoff_readback.tcl)
	$(PYTHON) scripts/pin_table.py $(HANDOFF_OUT)/m2l.lef --csv $(HANDOFF_OUT)/m2l_pins.csv
	$(call handoff_session,readme,,flow/handoff_readme.tcl)
	$(MAKE) --no-print-directory handoff-check HANDOFF_OUT=$(HANDOFF_OUT)
	cd $(HANDOFF_OUT) && ls -l m2l* > logs/views.txt && cat logs/views.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Ports agree across LEF, Liberty, netlists and constraints
handoff-check:
	$(PYTHON) scripts/check_handoff_ports.py \
	  --netlist $(HANDOFF_OUT)/m2l.v --pg-netlist $(HANDOFF_OUT)/m2l_pg.v \
	  --lef $(HANDOFF_OUT)/m2l.lef \
	  --liberty $(HANDOFF_OUT)/m2l_ss.lib $(HANDOFF_OUT)/m2l_ff.lib \
	  --sdc $(HANDOFF_OUT)/m2l_func.sdc $(HANDOFF_OUT)/m2l_shift.sdc \
	        $(HANDOFF_OUT)/m2l_func_ss.sdc $(HANDOFF_OUT)/m2l_func_ff.sdc \
	        $(HANDOFF_OUT)/m2l_shift_ss.sdc $(HANDOFF_OUT)/m2l_shift_ff.sdc

# The port check fails on damaged copies of the views
handoff-fault:
	bash tests/handoff_fault.sh $(HANDOFF_OUT)
