# ============================================================================
# config.mk  ORFS settings of the top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW := $(PROJECT_ROOT)/flow/wcb_top

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = wcb_top
export DESIGN_NICKNAME = wcb_top
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export TOP_SDC_FILE    = $(PROJECT_ROOT)/constraints/wcb_top.func.sdc
export SDC_FILE        = $(TOP_FLOW)/flow.sdc
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES       = 12

# The flow repairs the test and BIST paths in the same run as the
# functional ones, so the functional SDC leaves test_mode, scan_en and
# mbist_mode free when this is set. The setup of scan_en is timed in shift.
export TOP_ALL_MODES   = 1

# ----------------------------------------------------------------------------
# Libraries and slice views
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

# The slice is a hard macro here, known by its abstract and timing views.
SLICE_VIEWS           ?= $(PROJECT_ROOT)/build/views
export SLICE_LEF       = $(SLICE_VIEWS)/wcb_slice.lef
export SLICE_SLOW_LIB  = $(SLICE_VIEWS)/wcb_slice_slow.lib
export SLICE_CLOCK_ARRIVAL = $(SLICE_VIEWS)/wcb_slice_slow.clock_arrival
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_GDS  = $(wildcard $(SLICE_VIEWS)/wcb_slice.gds)

# Views of the placed slice come without a layout, which the GDS merge
# then has to allow.
export GDS_ALLOW_EMPTY = fake.*$(if $(ADDITIONAL_GDS),,|wcb_slice)
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/wcb_slice_slow.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcb_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/wcb_slice_fast.lib

# DFFHQx4 has no scan twin; the platform's own list is replaced, as it is
# set after this file.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# Flat synthesis merges the eight identical per-slice hold registers with
# the column stage's into one flop. These modules stay whole, so each slice
# keeps its own registers and flow/wcb_top/channels.tcl finds them by name.
# The slang frontend names every instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach slice,0 1 2 3 4 5 6 7,wcb_slice_port$$wcb_top.u_port_$(slice)) \
                            wcb_column_stage$$wcb_top.u_column

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, slice places and pins come from flow/wcb_top_floorplan.py, and
# the bump map from flow/wcb_top_bumps.py.
FLOORPLAN_DIR              ?= $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk
export MACRO_PLACEMENT_TCL  = $(FLOORPLAN_DIR)/slices.tcl
export FOOTPRINT_TCL        = $(FLOORPLAN_DIR)/pins.tcl
export TOP_BUMPS_TCL        = $(FLOORPLAN_DIR)/bumps.tcl

export POST_FLOORPLAN_TCL    = $(TOP_FLOW)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/channels.tcl
# The grid's M5 straps stop at the slices' halo of 0.54 um, and a rail on
# that line gets no via to them. With rows 0.54 um from the slices, the
# first and last VSS rail of every channel fed its cells only from the
# port-buffer columns, 50 um away (VSS 3.51% at a channel clock buffer, run
# top-c10d64d), so the rows stand one row further off.
export MACRO_PLACE_HALO     = 0.54 0.54
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.81
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(TOP_FLOW)/pdn_release.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Global placement holds the strip logic in a region (flow/wcb_top/channels.tcl).
# In timing-driven mode it diverged there (GPL-0305), since the buffers that
# its repair adds join no group, and routability mode was not tried with it.
# Repair after placement buffers the column nets.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
# Repeaters of the core reset and BIST mode chains (flow/wcb_top/reset_trunk.tcl)
export TOP_RESET_BUFFER       = BUFx12f_ASAP7_75t_L
export TOP_RESET_LOCAL_BUFFER = BUFx6f_ASAP7_75t_L

export SCAN_CHAIN_MAX         = 400

# Wire estimates for the column nets
export LAYER_PARASITICS_FILE  = $(TOP_FLOW)/parasitics.tcl

# Repair after global placement drops repeaters along the column nets, over
# the slices. The legalizer may take them up to a slice's half height or
# width to the nearest channel or port-buffer column.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {100 100}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# flow/wcb_top/clock_trunk.tcl builds the core clock's trunk and taps, and
# flow/wcb_top/post_cts.tcl balances the taps and repairs timing.
export PRE_CTS_TCL            = $(TOP_FLOW)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER         = BUFx12_ASAP7_75t_L
export TOP_DELAY_BUFFER       = BUFx2_ASAP7_75t_L
# Extracted setup read 60 ps worse than the global route's estimate (run
# top-6dd6d19), so repair aims 40 ps above zero; hold aims at the margin
# that a rebuild needs at sign-off.
export HOLD_SLACK_MARGIN      = 8
export SETUP_SLACK_MARGIN     = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# The trunk's stages were timed on M7 wires when the taps were balanced,
# and routed lower they ran up to 80% slower at the fast corner (run
# top-17311c5), so clock nets route on M6 and M7.
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# Hold, slew and load left after routing can also be repaired on extracted
# wires inside the routing stage, which is off unless ROUTE_ECO = 1. Its
# resizer estimated the wires it changed from wire-load models (EST-0027),
# and after the reroute the top's extracted setup, hold, slew and load were
# worse than before it (run eco-635a708).
ROUTE_ECO                   ?= 0
export POST_DETAIL_ROUTE_TCL = $(if $(filter 1,$(ROUTE_ECO)),$(PROJECT_ROOT)/flow/route_eco.tcl)

# Margins of the ECO stage, 15 ps above zero hold and 25 ps above zero
# setup. The whole-design reroute took about 7 ps of hold from the slice
# inputs (8 ps margin, +0.7 ps at sign-off, run top-8f6ced9), and those
# inputs have setup to spare. Setup at the slice's west inputs read 12 ps
# less in flat timing than through the slice's timing view (+10.3 ps
# against -1.7 ps at u_slice_3/store_data[183], run top-6eb1727), so the
# setup margin covers that as well.
export ECO_HOLD_MARGIN       = 15
export ECO_SETUP_MARGIN      = 25
export ECO_SDC_FILE          = $(TOP_SDC_FILE)

# Hold margin on the rerouted wires, below which pins get delay cells of
# their own and only their nets are routed again (flow/eco_repair.tcl)
export ECO_FINAL_HOLD_MARGIN = 5

# Setup that a slice's capture clock may leave when its driver is made
# faster for hold (flow/eco_hold_clock.tcl), in ps. Flat timing read 12 ps
# (run top-6eb1727) and 19 ps (run top-3437e37) less setup at the west
# inputs than the views, and +1.5 ps in the second.
export ECO_HOLD_CLOCK_SETUP_MARGIN = 15

# Slew repair aims at half the limit. The column nets run side by side on
# M7, where the extraction rules give about 0.28 fF/um for a wire with
# neighbours at minimum spacing against the 0.147 fF/um of the estimate, so
# the estimate reads their slew up to half too low: run top-6dd6d19 left
# 113 pins over the limit (0.466 ns worst) after a repair 20% inside it.
export SLEW_MARGIN           = 50
export CAP_MARGIN            = 20

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_rc.tcl
