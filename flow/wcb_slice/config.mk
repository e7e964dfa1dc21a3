# ============================================================================
# config.mk  ORFS settings of the slice partition
# ============================================================================

PROJECT_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export SLICE_FLOW := $(PROJECT_ROOT)/flow/wcb_slice

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = wcb_slice
export DESIGN_NICKNAME = wcb_slice
export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/wcb_slice.func.sdc
# Runs repeat exactly only at a fixed thread count.
export NUM_CORES       = 8

# The flow times scan and BIST paths in the same run as the functional ones,
# so the SDC leaves mbist_mode free when this is set, and scan_en free for
# hold.
export SLICE_ALL_MODES = 1

# ORFS forgets SDC_FILE after synthesis; the clock tree hook reads it again.
export SLICE_SDC_FILE  = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Libraries and macro views
# ----------------------------------------------------------------------------

# LVT gives the flops and clock buffers.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical view for the top's typical corner, written only by the views step.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The macro Liberty is a copy without internal power, written under
# MACRO_VIEWS by flow/liberty_strip_power.py.
MACRO_VIEWS           ?= $(PROJECT_ROOT)/build/kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/fakeregfile_128x64_nopower.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. SDF* stays usable, so that the swapped scan flops
# can be sized. The platform sets its own list after this file, hence override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from flow/wcb_slice_floorplan.py.
-include $(WORK_HOME)/floorplan/outline.mk
export SLICE_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/placement.tcl

export POST_FLOORPLAN_TCL  = $(SLICE_FLOW)/post_floorplan.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(SLICE_FLOW)/pdn.tcl

# Cells may fill at most this share (%) of a macro channel in global placement.
export CHANNEL_DENSITY    ?= 30

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/post_global_place.tcl
export SCAN_CHAIN_MAX         = 400

# Clock wires are estimated on M5 rather than at the platform's average.
export LAYER_PARASITICS_FILE  = $(SLICE_FLOW)/parasitics.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Leaf clusters of at most 10 registers within 20 um. With the builder's
# own choice of 50 um, one gated store-ingress buffer drove 10 registers
# spread over 46 by 29 um, and their clock pins saw 118.8 ps of slew at TT
# (run signoff-f70d5f8).
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 20
export PRE_CTS_TCL            = $(SLICE_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 15

# Setup read 35 ps worse at sign-off, on extracted wires, than the global
# route's estimate (run route-33251ab), so repair after the tree and after
# global route aims that far above zero. The floorplan stage's own repair,
# with ideal clocks and no wires, keeps a margin of zero.
export SETUP_SLACK_MARGIN     = 0
export SLICE_SETUP_MARGIN     = 35

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/pre_global_route.tcl

# Hold, slew and load left after routing can be repaired on extracted wires
# in the routing stage. Hold inside the slice reads 4 to 6 ps worse in flat
# timing than alone, so its margin is 10 ps.
# The repair is off unless ROUTE_ECO = 1. Its resizer estimated the wires
# it changed from wire-load models (EST-0027), and after the reroute the
# top's extracted setup, hold, slew and load were worse than before it
# (run eco-635a708).
ROUTE_ECO                   ?= 0
export POST_DETAIL_ROUTE_TCL = $(if $(filter 1,$(ROUTE_ECO)),$(PROJECT_ROOT)/flow/route_eco.tcl)
export ECO_HOLD_MARGIN       = 10
export ECO_SETUP_MARGIN      = 10
export ECO_SDC_FILE          = $(SDC_FILE)

# Hold margin on the rerouted wires, below which pins get delay cells of
# their own and only their nets are routed again (flow/eco_repair.tcl)
export ECO_FINAL_HOLD_MARGIN = 5

# An inner clock tree buffer with a register farther than this from it
# takes its SLVT cell (flow/eco_clock_drivers.tcl), in um.
export ECO_CLOCK_PIN_REACH   = 15

# Skew that the tree buffers above the latest registers are made faster
# to meet (flow/eco_clock_skew.tcl), in ps of late arrival at SS. The
# requirement is 80 ps within a slice on the mean of early and late
# arrival, which read 6% below the late arrival in run slice-6eb1727.
export ECO_CLOCK_SKEW_TARGET = 72

# Slew and load repair aims 20% inside the limits, which 13 pins of run
# route-33251ab broke on extracted wires. The placement's repair reads
# these margins too, so a change here needs the slice placed again.
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
