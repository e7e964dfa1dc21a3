# ============================================================================
# wcb_top.mk  Top flow stages from synthesis to GDS
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
TOP_WORK     ?= $(PROJECT_ROOT)/build/wcb_top
TOP_CONFIG   := $(PROJECT_ROOT)/flow/wcb_top/config.mk
TOP_RESULT   := $(TOP_WORK)/results/asap7/wcb_top/base
TOP_PLAN     := $(TOP_WORK)/floorplan
SLICE_VIEWS  ?= $(PROJECT_ROOT)/build/views

TOP_ORFS = cd $(PROJECT_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
             FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
             FLOORPLAN_DIR=$(TOP_PLAN) SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-ir top-pictures top-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

top-synth:
	$(TOP_ORFS) synth
	cp -p $(TOP_RESULT)/1_synth.odb $(TOP_WORK)/synth.odb
	cp -p $(TOP_RESULT)/1_2_yosys.v $(TOP_WORK)/synth.v

top-floorplan: top-synth
	openroad -python -exit -threads 4 -no_splash $(PROJECT_ROOT)/flow/wcb_top_floorplan.py \
	  --database $(TOP_WORK)/synth.odb --output $(TOP_PLAN)
	python3 $(PROJECT_ROOT)/flow/wcb_top_bumps.py --outline $(TOP_PLAN)/outline.mk \
	  --tcl $(TOP_PLAN)/bumps.tcl --toml $(PROJECT_ROOT)/signoff/wcb_top.bumps.toml
	$(TOP_ORFS) floorplan
	cp -p $(TOP_RESULT)/2_floorplan.odb $(TOP_WORK)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	cp -p $(TOP_RESULT)/3_place.odb $(TOP_WORK)/placed.odb

# Each stage below starts from the database that the one before saved.
top-cts: top-place
	$(TOP_ORFS) cts
	cp -p $(TOP_RESULT)/4_cts.odb $(TOP_WORK)/cts.odb

top-grt: top-cts
	$(TOP_ORFS) grt
	cp -p $(TOP_RESULT)/5_1_grt.odb $(TOP_WORK)/grt.odb

top-route: top-grt
	$(TOP_ORFS) route
	cp -p $(TOP_RESULT)/5_route.odb $(TOP_WORK)/routed.odb

# The ECO stage repairs on extracted wires and routes again, and writes the
# routed database that the final stages read (flow/eco.tcl). It runs again
# only after a new detailed route.
TOP_ECO_DONE = $(TOP_RESULT)/5_4_eco.done

top-eco: top-route
	if [ ! -f $(TOP_ECO_DONE) ] || [ $(TOP_RESULT)/5_3_fillcell.odb -nt $(TOP_ECO_DONE) ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  touch $(TOP_ECO_DONE); \
	fi
	cp -p $(TOP_RESULT)/5_route.odb $(TOP_WORK)/routed.odb

top-final: top-eco
	$(TOP_ORFS) finish
	cp -p $(TOP_RESULT)/6_final.odb $(TOP_WORK)/final.odb
	cp -p $(TOP_RESULT)/6_final.gds $(TOP_WORK)/final.gds

# The IR maps come from the GUI's heat map, drawn off screen, from the
# latest database given as TOP_IR_DATABASE.
TOP_IR_DATABASE ?= $(TOP_WORK)/floorplan.odb

top-ir: top-floorplan
	TOP_IR_DATABASE=$(TOP_IR_DATABASE) TOP_BUMPS_TCL=$(TOP_PLAN)/bumps.tcl \
	TOP_IR_DIR=$(TOP_WORK)/ir SLICE_SLOW_LIB=$(SLICE_VIEWS)/wcb_slice_slow.lib QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash -threads 4 $(PROJECT_ROOT)/flow/wcb_top/early_ir.tcl > $(TOP_WORK)/ir.log 2>&1
	grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(TOP_WORK)/ir.log

# ----------------------------------------------------------------------------
# Picture for the documents
# ----------------------------------------------------------------------------

# The strip, the first channel and slice 0, and the whole column, from the
# final database, below the bump grid
top-pictures: top-final
	PICTURE_DB=$(TOP_WORK)/final.odb PICTURE_VIEW=$(PROJECT_ROOT)/flow/layout_view.tcl PICTURE_WIDTH=360 \
	PICTURE_HIDE_LAYERS="M7 V7 M8 V8 M9 V9 Pad" \
	PICTURE_AREA="0 0 103.68 215" PICTURE_PNG=$(PROJECT_ROOT)/doc/images/wcb_top_strip.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4 $(PROJECT_ROOT)/flow/layout_picture.tcl
	PICTURE_DB=$(TOP_WORK)/final.odb PICTURE_VIEW=$(PROJECT_ROOT)/flow/layout_view.tcl PICTURE_WIDTH=110 \
	PICTURE_HIDE_LAYERS="M8 V8 M9 V9 Pad" PICTURE_PNG=$(PROJECT_ROOT)/doc/images/wcb_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4 $(PROJECT_ROOT)/flow/layout_picture.tcl

top-clean:
	rm -rf $(TOP_WORK)
