# ============================================================================
# config.mk  Flow settings of the noni_demod chip
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = noni_demod
export PLATFORM        = ihp-sg13g2
export FLOW_VARIANT   ?= base

# ----------------------------------------------------------------------------
# Sources and kit views
# ----------------------------------------------------------------------------
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/func.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS              = slow fast

# The platform's list bars sg13g2_slgcp_1, which the clock gates instantiate,
# and ABC would use input pads as buffers, so the list is replaced whole.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND  = slang
export SYNTH_HIERARCHICAL  = 1
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1
# No FSM re-encoding and no merged flops, so that the rtl check pairs every flop with its RTL register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 8203

# The twiddle and rotation tables (512 words) are constant and map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# ----------------------------------------------------------------------------
# Floorplan, pads, macros and grid
# ----------------------------------------------------------------------------
# The outline comes from the synthesized area (scripts/count_cells.py).
-include $(WORK_HOME)/outline.mk
export FLOW_DIR            = $(PROJECT_ROOT)/flow
export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_pads.tcl

# Wire RC matched to sign-off's extraction at the slow corner (run
# correlation_first); the platform's values read Metal5 2.5 times low.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl
export MAKE_TRACKS         = $(FLOW_DIR)/setup.tcl
export DONT_BUFFER_PORTS   = 1


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62

# Sign-off's slew and load came out up to 1.29 and 1.27 times the flow's
# estimate on the failing pins of pass D (95th percentiles, run
# correlation_first), so repair aims that much below the limits.
export SLEW_MARGIN            = 23
export CAP_MARGIN             = 22

export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place.tcl
export SKIP_REPORT_METRICS    = 1

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export HOLD_SLACK_MARGIN      = 0.1
export SETUP_SLACK_MARGIN     = 0.2

# Setup repair after the trees works on the worst tenth of the failing
# endpoints, which bounds its run time while the RTL still misses by whole
# nanoseconds.
export TNS_END_PERCENT        = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3


# Nets that global routing takes round an SRAM come out several times longer
# than placement estimated (-0.09 ns after the trees, -4.26 ns at global
# routing on the fifth round), so slew, load and setup are repaired again on
# the global routes, at the slow corner alone.
export SKIP_INCREMENTAL_REPAIR = 0

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION = 30

# Each antenna round after detailed routing took about 45 minutes on pass D
# (three rounds for 21 nets, run route_third). The ECO stage reroutes its
# changed nets and repairs antennas in rounds of its own on the final wires,
# so the route stage leaves them to it.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Decap cells break Metal1 rules beside some cells, so the rows are filled
# with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# Final layout
# ----------------------------------------------------------------------------
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
