# ============================================================================
# config.mk  ORFS settings for the m2l block
# ============================================================================

export M2L_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export M2L_FLOW  = $(M2L_ROOT)/flow

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM           = asap7
export DESIGN_NAME        = m2l
export DESIGN_NICKNAME    = m2l
export VERILOG_FILES      = $(sort $(wildcard $(M2L_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES 4
export SDC_FILE           = $(M2L_ROOT)/constraints/m2l_func.sdc

# Macros
export M2L_MACROS       = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS  = $(foreach macro,$(M2L_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS  = $(foreach macro,$(M2L_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY  = fake.*

# LVT first gives the flops, clock buffers and ties. SLVT is for repair only,
# and its share is held to 28 % of cells by the project's own check.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners: synthesis maps at the slow corner, the flow repairs at both
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export POST_SYNTH_TCL          = $(M2L_FLOW)/synth_cells.tcl

# DONT_USE_CELLS adds DFFHQx4 (no scan twin) on make's command line, because
# the platform's config overwrites any value set here.

# ----------------------------------------------------------------------------
# Floorplan, macros, taps and power grid
# ----------------------------------------------------------------------------
export M2L_UTILIZATION     = 54
export M2L_ASPECT          = 1.4
export M2L_CORE_SIZE       = 163.728 116.370
export PRE_FLOORPLAN_TCL   = $(M2L_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(M2L_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(M2L_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(M2L_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(M2L_FLOW)/pdn_stacks.tcl

# Signals on M2 to M7, power alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY_LB_ADDON        = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(M2L_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(M2L_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(M2L_FLOW)/hub.tcl
export POST_DETAIL_PLACE_TCL         = $(M2L_FLOW)/report_timing.tcl
export SKIP_REPORT_METRICS           = 1

# The stock metrics are skipped, and report_timing.tcl writes the setup paths
# at the slow corner after global placement (sourced by hub.tcl) and after
# detailed placement.

# ----------------------------------------------------------------------------
# Clock tree and timing repair
# ----------------------------------------------------------------------------
# The stock repair after the tree is skipped. cts_post.tcl joins the macro
# clock pins to the register tree, reads the flow's constraints (functional,
# scan_en free) with the tree built, and repairs setup and hold at both
# corners. Margins are in ps.
export PRE_CTS_TCL            = $(M2L_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(M2L_FLOW)/cts_post.tcl
export M2L_FLOW_SDC           = $(M2L_ROOT)/constraints/m2l_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 20

# ----------------------------------------------------------------------------
# Routing and final
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(M2L_FLOW)/groute.tcl
export POST_GLOBAL_ROUTE_TCL = $(M2L_FLOW)/groute_post.tcl
export PRE_FINAL_REPORT_TCL  = $(M2L_FLOW)/final_pre.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
export NUM_CORES = 8
export OR_SEED   = 7

# ----------------------------------------------------------------------------
# Hook scripts as prerequisites
# ----------------------------------------------------------------------------
# ORFS tracks only some hook scripts, so a changed hook would leave its stage
# standing. These rules restart each stage whose own hook changed.
export FLOW_VARIANT ?= base
M2L_RESULTS := $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)

$(M2L_RESULTS)/1_synth.odb:                $(M2L_FLOW)/synth_cells.tcl
$(M2L_RESULTS)/2_1_floorplan.odb:          $(M2L_FLOW)/floorplan.tcl $(M2L_FLOW)/scan_swap.tcl
$(M2L_RESULTS)/2_2_floorplan_macro.odb:    $(M2L_FLOW)/macros.tcl
$(M2L_RESULTS)/2_4_floorplan_pdn.odb:      $(M2L_FLOW)/pdn.tcl $(M2L_FLOW)/pdn_stacks.tcl
$(M2L_RESULTS)/3_1_place_gp_skip_io.odb:   $(M2L_FLOW)/scan_stitch.tcl
$(M2L_RESULTS)/3_2_place_iop.odb:          $(M2L_FLOW)/pins.tcl
$(M2L_RESULTS)/3_3_place_gp.odb:           $(M2L_FLOW)/hub.tcl $(M2L_FLOW)/report_timing.tcl
$(M2L_RESULTS)/3_5_place_dp.odb:           $(M2L_FLOW)/report_timing.tcl
$(M2L_RESULTS)/4_1_cts.odb:                $(M2L_FLOW)/cts_pre.tcl $(M2L_FLOW)/cts_post.tcl $(M2L_FLOW)/cts_balance.tcl $(M2L_ROOT)/constraints/m2l_flow.sdc
$(M2L_RESULTS)/5_1_grt.odb:                $(M2L_FLOW)/groute.tcl $(M2L_FLOW)/groute_post.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/6_report.log: $(M2L_FLOW)/final_pre.tcl
