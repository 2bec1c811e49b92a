# ============================================================================
# flow.mk  Flow targets from synthesis to GDS, and the CI flow
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
FLOW_WORK    := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/m2l/base

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin, and the scan swap needs DFFHQN flops. Synthesis also leaves out
# SLVT: mapped freely it took 30 % of the cells, over the 28 % allowed, so
# SLVT is kept for the repair steps that pick it path by path.
FLOW_DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
            WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan place place-image floorplan-check flow-ci cts global-route route eco final route-image flow-clean

# Netlist, and cells by module in build/flow/reports/synth_cells.txt
synth:
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' synth

# Outline, keep-out, macros, taps, power grid and the scan swap
floorplan: synth
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' floorplan

# Global placement, scan stitch, pins, repair and detailed placement
place: floorplan
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' place

# Picture of the placed block, build/flow/m2l_placed.png
place-image: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl

# Floorplan and scan rules held against the placed block
floorplan-check: place
	openroad -no_init -exit scripts/check_floorplan.tcl

# CI: the flow through global placement, failing on an unconstrained
# endpoint, a name that matches nothing, an illegal macro or an unconnected
# supply
flow-ci: floorplan
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(FLOW_RESULTS)/3_3_place_gp.odb
	M2L_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_placed.tcl
	M2L_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -no_init -exit scripts/check_floorplan.tcl

# Clock trees, with timing repaired at both corners after them
cts: place
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' cts

# Global route with timing repair, to be judged before detailed routing
global-route: cts
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' grt

# Antenna repair, detailed route and filler cells
route: global-route
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' route

# Timing repair on the routed block, then slew repair. The result takes the
# place of the router's database, so that fill, the final report and the GDS
# follow from it. The input is the router's own database, so a second run
# repairs the same block again rather than the repaired one.
eco: route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_5_slew.odb

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl constraints/m2l_flow.sdc
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $@
	touch $@

# Slew repair on the extracted wires of the timing stage's result, with an
# incremental route of the changed nets. The repair after global routing
# keeps its own margin, so this stage acts only on what the routed wires put
# over the limit, with 5 % for the gap to sign-off's extraction.
SLEW_ECO_MARGIN ?= 5

$(FLOW_RESULTS)/5_5_slew.odb: $(FLOW_RESULTS)/5_4_eco.odb flow/eco_slew.tcl constraints/m2l_flow.sdc
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' run RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_slew \
	  M2L_SLEW_ECO_MARGIN=$(SLEW_ECO_MARGIN) M2L_SLEW_ECO_LOG=$(FLOW_WORK)/logs/asap7/m2l/base/5_5_slew.log
	test -f $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

# Fill, final report and GDS
final: eco
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' finish

# Picture of the routed block, build/flow/m2l_routed.png
route-image: final
	QT_QPA_PLATFORM=offscreen M2L_IMAGE_STAGE=routed openroad -no_init -exit flow/layout_image.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
