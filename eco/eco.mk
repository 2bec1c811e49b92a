# ============================================================================
# eco.mk  Release 1.1 ECO on the 1.0 routed database
# ============================================================================

ECO_SRC     := build/eco1/src
# The bench patch of the step start comes after the locked 1.1 bench patch.
ECO_PATCHES := eco/rtl.patch eco/bench.patch tb/step_start.patch
ECO_BASE    := $(FLOW_RESULTS)
ECO_RESULTS := $(FLOW_WORK)/results/asap7/m2l/eco1
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/m2l/eco1
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/m2l/eco1

ECO_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
           WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco1

# The round reads its start through the flow's loader, which names files
# relative to the variant's results folder.
ECO_ROUND_ENV = M2L_ECO_START=../base/6_final.odb \
                M2L_ECO_START_SDC=../base/6_final.sdc \
                M2L_ECO_START_ROUTE_SDC=$(ECO_BASE)/5_route.sdc

.PHONY: eco1-src eco1-synth eco1-cones eco1-route eco1-final eco1-slack eco1 eco-repair-demo

# Patched copy of the design
eco1-src:
	$(PYTHON) eco/apply.py --out $(ECO_SRC) $(ECO_PATCHES)

# The patched RTL through the frozen synthesis settings
eco1-synth: eco1-src
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(FLOW_WORK)/objects/asap7/m2l/eco1
	$(ECO_MAKE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' synth

# Changed endpoints and their cones
eco1-cones: eco1-synth
	$(PYTHON) eco/endpoints.py --old $(ECO_BASE)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --top m2l --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --expect-changed-file eco/expected_changed.txt \
	  --out-json $(ECO_RESULTS)/eco_endpoints.json --out-tcl $(ECO_RESULTS)/eco_cones.tcl

# Edit, repair and incremental route on the 1.0 database
# The round runs a copy of its scripts, because the tool reads a script as it
# goes and an edit during a run breaks it. The edit writes 5_eco_edit.odb,
# and eco/route.sh routes it, each attempt in a session of its own.
eco1-route: eco1-cones
	cp eco/round.tcl eco/edit_function.tcl eco/route.tcl $(ECO_RESULTS)/
	$(ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(ECO_RESULTS)/round.tcl \
	  RUN_LOG_NAME_STEM=5_eco_round \
	  $(ECO_ROUND_ENV) M2L_ECO=$(ECO_RESULTS) M2L_ECO_MODE=function \
	  M2L_ECO_CONES=$(ECO_RESULTS)/eco_cones.tcl
	test -f $(ECO_RESULTS)/5_eco_edit.odb
	bash eco/route.sh $(ECO_REPORTS) $(ECO_LOGS) \
	  $(ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(ECO_RESULTS)/route.tcl \
	  $(ECO_ROUND_ENV)
	test -f $(ECO_RESULTS)/5_route.odb

# Final report, netlist, parasitics and GDS of the ECO database
eco1-final: eco1-route
	$(ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# Extracted slack of the start and the result, each in a session of its own
eco1-slack:
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/slack.tcl RUN_LOG_NAME_STEM=eco_slack_before \
	  M2L_SLACK_ODB=../base/6_final.odb M2L_SLACK_SDC=../base/6_final.sdc \
	  M2L_SLACK_LABEL="1.0 database" M2L_SLACK_REPORT=$(ECO_REPORTS)/eco_slack_before.rpt
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/slack.tcl RUN_LOG_NAME_STEM=eco_slack_after \
	  M2L_SLACK_ODB=6_final.odb M2L_SLACK_SDC=6_final.sdc \
	  M2L_SLACK_LABEL="ECO database" M2L_SLACK_REPORT=$(ECO_REPORTS)/eco_slack_after.rpt

eco1: eco1-final eco1-slack

# ----------------------------------------------------------------------------
# Forced repair on the 1.0 database
# ----------------------------------------------------------------------------
# The same round with a hold repair at a margin above the block's worst hold
# slack, in a work folder of its own, to show that the incremental route
# starts from a small count and ends clean.
ECO_DEMO_WORK    := $(CURDIR)/build/eco_repair
ECO_DEMO_RESULTS := $(ECO_DEMO_WORK)/results/asap7/m2l/repair
ECO_DEMO_MARGIN  ?= 25

ECO_DEMO_START_ENV = \
  M2L_ECO_START=$$(realpath --relative-to=$(ECO_DEMO_RESULTS) $(ECO_BASE)/6_final.odb) \
  M2L_ECO_START_SDC=$$(realpath --relative-to=$(ECO_DEMO_RESULTS) $(ECO_BASE)/6_final.sdc) \
  M2L_ECO_START_ROUTE_SDC=$(ECO_BASE)/5_route.sdc

eco-repair-demo:
	rm -rf $(ECO_DEMO_WORK)
	mkdir -p $(ECO_DEMO_RESULTS) $(ECO_DEMO_WORK)/logs/asap7/m2l/repair
	cp eco/round.tcl eco/route.tcl $(ECO_DEMO_WORK)/
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_DEMO_WORK) FLOW_VARIANT=repair DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(ECO_DEMO_WORK)/round.tcl RUN_LOG_NAME_STEM=5_eco_round \
	  M2L_ECO=$(CURDIR)/eco M2L_ECO_MODE=repair M2L_ECO_HOLD_MARGIN=$(ECO_DEMO_MARGIN) \
	  $(ECO_DEMO_START_ENV)
	test -f $(ECO_DEMO_RESULTS)/5_eco_edit.odb
	bash eco/route.sh $(ECO_DEMO_WORK)/reports/asap7/m2l/repair $(ECO_DEMO_WORK)/logs/asap7/m2l/repair \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_DEMO_WORK) FLOW_VARIANT=repair DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(ECO_DEMO_WORK)/route.tcl $(ECO_DEMO_START_ENV)
	test -f $(ECO_DEMO_RESULTS)/5_route.odb
