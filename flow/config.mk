# ============================================================================
# config.mk : ORFS design settings for uhuru_sync in ASAP7
# ============================================================================
# Read by the ORFS Makefile through DESIGN_CONFIG; flow/run.sh sets WORK_HOME,
# NUM_CORES and DONT_USE_CELLS on make's command line.

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export FLOW_VARIANT ?= base
export WORK_HOME    ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME     = uhuru_sync
export DESIGN_NICKNAME = uhuru_sync
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE           = $(FLOW_DIR)/uhuru_sync.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Synthesis maps for the slow corner. LVT comes first, so ties and hold
# buffers are LVT; ABC and the sizer may pick SLVT (at most 32% of cells).
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Carry chains are left to ABC, once, after coarse synthesis: no FAx1/HAxp5
# adder map and no ABC pass inside 'synth'.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Hierarchical synthesis: ABC maps each unit on its own. Flat, ABC turned the
# 20-bit adders of the angle lanes and trackers into long MAJ ripple chains
# (-318 ps at placement); unit by unit the same RTL mapped with +148 to +196 ps.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Project synthesis script: the stock steps with flow/abc_map.script as
# ABC's script for every unit. ABC's area script and Booth multipliers were
# tried per unit and not taken (runs/recovery.rst).
export SYNTH_SCRIPT     = $(FLOW_DIR)/synth.tcl
export UHURU_ABC_SCRIPT = $(FLOW_DIR)/abc_map.script

# The largest inferred memories are constant tables (sine/cosine and
# reciprocal seeds, up to 256 x 24 bits) that map to logic, not to flops.
export SYNTH_MEMORY_MAX_BITS = 8192

# Flops from the LVT view only
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Corners: setup at SS, hold at SS and FF
# ----------------------------------------------------------------------------
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline comes from flow/size_die.tcl after synthesis until RTL freeze;
# a committed flow/die_area.mk then fixes it.
export UHURU_SIZE_FILE ?= $(if $(wildcard $(FLOW_DIR)/die_area.mk),$(FLOW_DIR)/die_area.mk,$(WORK_HOME)/$(FLOW_VARIANT)_die_area.mk)
-include $(UHURU_SIZE_FILE)

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_pre.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pin_place.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/m7_reserve.tcl

# Signals route on M2 to M7 (M1 only inside cells); M8 and M9 carry the
# SoC grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Wire RC of every stage's estimates, fitted to sign-off's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Below the 60% limit for any region, so repair buffers have room
export PLACE_DENSITY          = 0.55
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again in
# POST_CTS_TCL before repair; the stock repair after the tree is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export UHURU_SDC              = $(SDC_FILE)
# Margins over the flow's own parasitics. On the first routed pass sign-off
# read setup 4.0 ps and hold 4 ps worse than the flow at 0 and 10 ps
# (runs/routing.rst), and slew up to 20% over the flow's estimate on the
# seed-table nets of u_solve/u_recip.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 15
export SLEW_MARGIN            = 20
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree is routed on M5 to M7, as flow/layer_rc.tcl estimates it
export MIN_CLK_ROUTING_LAYER  = M5

# ----------------------------------------------------------------------------
# Routing and final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_pre.tcl
# Stage metrics take about six minutes a stage at 140,000 cells; the
# project's own reports and sign-off give the figures.
export SKIP_REPORT_METRICS  = 1
