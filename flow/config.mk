# ==============================================================================
# config.mk : ORFS design configuration of spr
# ==============================================================================

SPR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME     = spr
export DESIGN_NICKNAME = spr
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file order of design.json is kept, because packages must come first.
SPR_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SPR_ROOT)/design.json"))["files"] or []))' 2>/dev/null)
SPR_RTL ?= $(if $(strip $(SPR_DESIGN_FILES)),$(addprefix $(SPR_ROOT)/,$(SPR_DESIGN_FILES)),$(sort $(wildcard $(SPR_ROOT)/rtl/*.sv)))

export VERILOG_FILES   = $(SPR_RTL)
export SDC_FILE        = $(SPR_ROOT)/constraints/spr_func.sdc
export SPR_SDC_FILE    = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT and SLVT serves logic only.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DONT_USE_CELLS comes from flow/dont_use.py on make's command line, because
# the platform file overwrites any value set here.

# Wire RC of every stage's estimates
export LAYER_PARASITICS_FILE = $(SPR_ROOT)/flow/set_rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# The stock adder map (FAx1, HAxp5) and the internal ABC pass of synth cost
# about 160 ps at this size, so both are dropped.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# DIE_AREA and CORE_AREA are written by flow/outline.py after synthesis.
-include $(WORK_HOME)/outline.mk

export FOOTPRINT_TCL        = $(SPR_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL   = $(SPR_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(SPR_ROOT)/flow/macros.tcl
export PDN_TCL              = $(SPR_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(SPR_ROOT)/flow/fence_hold.tcl
export POST_GLOBAL_PLACE_TCL  = $(SPR_ROOT)/flow/place_post.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again after CTS and
# timing is repaired there instead of inside the CTS step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SPR_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(SPR_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
# Sign-off requires hold slack of at least zero with the SDC's 8 ps hold
# uncertainty. At 15 ps (run P8) the flow placed 8,840 hold buffers, and
# 2,244 shift links carried one only for the margin. The repair on routed
# parasitics (flow/eco.tcl) mends what the routing moves, so 6 ps is kept.
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# Long wires read 5 to 9% more capacitance routed than estimated, and run P8
# routed 97 pins over the 320 ps slew limit. Repair aims 20% under the limits.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(SPR_ROOT)/flow/grt_pre.tcl
# Critical nets are assigned to the upper, less resistive layers.
export ENABLE_RESISTANCE_AWARE = 1
# scan_en is buffered before global routing (grt_pre.tcl), so the
# incremental repair on global-route parasitics runs.
export SKIP_INCREMENTAL_REPAIR = 0

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(SPR_ROOT)/flow/layer_rc.tcl
