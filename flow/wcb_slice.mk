# ============================================================================
# wcb_slice.mk  Slice flow stages from synthesis to GDS and views
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
SLICE_WORK   ?= $(PROJECT_ROOT)/build/wcb_slice
SLICE_CONFIG := $(PROJECT_ROOT)/flow/wcb_slice/config.mk
SLICE_RESULT := $(SLICE_WORK)/results
KIT_VIEWS    ?= $(PROJECT_ROOT)/build/kit
MACRO_POWER  := $(KIT_VIEWS)/fakeregfile_128x64_nopower.lib

SLICE_ORFS = cd $(PROJECT_ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
               RESULTS_DIR=$(SLICE_RESULT) LOG_DIR=$(SLICE_WORK)/logs \
               REPORTS_DIR=$(SLICE_WORK)/reports OBJECTS_DIR=$(SLICE_WORK)/objects \
               MACRO_VIEWS=$(KIT_VIEWS)

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final \
        slice-early-views slice-views slice-pictures slice-clean

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

$(MACRO_POWER): $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
                $(PROJECT_ROOT)/flow/liberty_strip_power.py
	mkdir -p $(dir $@)
	python3 $(PROJECT_ROOT)/flow/liberty_strip_power.py $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

slice-synth: $(MACRO_POWER)
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULT)/1_synth.odb $(SLICE_WORK)/synth.odb
	cp $(SLICE_RESULT)/1_2_yosys.v $(SLICE_WORK)/synth.v

# The outline is frozen: die 90.450 by 157.140 um, so the core is 156.060 um
# tall between the pin margins. Without the height the script sizes the core
# from the synthesized cell area.
SLICE_HEIGHT ?= 156.060

slice-floorplan: slice-synth
	openroad -python -exit -threads 4 -no_splash $(PROJECT_ROOT)/flow/wcb_slice_floorplan.py \
	  --database $(SLICE_WORK)/synth.odb --output $(SLICE_WORK)/floorplan \
	  $(if $(SLICE_HEIGHT),--height $(SLICE_HEIGHT))
	$(SLICE_ORFS) floorplan
	cp $(SLICE_RESULT)/2_floorplan.odb $(SLICE_WORK)/floorplan.odb

slice-place: slice-floorplan
	$(SLICE_ORFS) place
	cp $(SLICE_RESULT)/3_place.odb $(SLICE_WORK)/placed.odb

# Each stage below starts from the database that the one before saved.
slice-cts: slice-place
	$(SLICE_ORFS) cts
	cp $(SLICE_RESULT)/4_cts.odb $(SLICE_WORK)/cts.odb

slice-grt: slice-cts
	$(SLICE_ORFS) grt
	cp $(SLICE_RESULT)/5_1_grt.odb $(SLICE_WORK)/grt.odb

slice-route: slice-grt
	$(SLICE_ORFS) route
	cp $(SLICE_RESULT)/5_route.odb $(SLICE_WORK)/routed.odb

# The ECO stage repairs on extracted wires and routes again, and writes the
# routed database that the final stages read (flow/eco.tcl). It runs again
# only after a new detailed route.
SLICE_ECO_DONE = $(SLICE_RESULT)/5_4_eco.done

slice-eco: slice-route
	if [ ! -f $(SLICE_ECO_DONE) ] || [ $(SLICE_RESULT)/5_3_fillcell.odb -nt $(SLICE_ECO_DONE) ]; then \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  touch $(SLICE_ECO_DONE); \
	fi
	cp $(SLICE_RESULT)/5_route.odb $(SLICE_WORK)/routed.odb

slice-final: slice-eco
	$(SLICE_ORFS) finish
	cp $(SLICE_RESULT)/6_final.odb $(SLICE_WORK)/final.odb

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One session a corner, since with several corners loaded the fast view
# takes the slow clock-to-output. Early views come from the placed slice,
# hand-off views from the final one with its extracted parasitics.
SLICE_VIEWS       ?= $(PROJECT_ROOT)/build/views
SLICE_EARLY_VIEWS ?= $(PROJECT_ROOT)/build/views-placed
SLICE_VIEW_RUN     = $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/wcb_slice/views.tcl

# Views are written to a scratch folder and copied only where their content
# changed, so that the top's stages are not redone for a new date alone.
define slice_view_runs
	rm -rf $(2).new
	$(foreach corner,slow fast typical,$(SLICE_VIEW_RUN) CORNERS=$(corner) RUN_LOG_NAME_STEM=views_$(3)$(corner) \
	  SLICE_VIEW_ODB=$(1) SLICE_VIEW_SPEF=$(4) SLICE_VIEWS=$(2).new \
	  SLICE_WRITE_LEF=$(if $(filter slow,$(corner)),1,0) &&) true
endef

define copy_changed
	mkdir -p $(2)
	for file in $(1)/*; do cmp -s $$file $(2)/$${file##*/} || cp $$file $(2)/; done
endef

slice-early-views: slice-place
	$(call slice_view_runs,$(SLICE_WORK)/placed.odb,$(SLICE_EARLY_VIEWS),placed_,)
	$(call copy_changed,$(SLICE_EARLY_VIEWS).new,$(SLICE_EARLY_VIEWS))

slice-views: slice-final
	$(call slice_view_runs,$(SLICE_WORK)/final.odb,$(SLICE_VIEWS),,$(SLICE_RESULT)/6_final.spef)
	cp $(SLICE_RESULT)/6_final.gds $(SLICE_VIEWS).new/wcb_slice.gds
	cp $(SLICE_RESULT)/6_final.v $(SLICE_VIEWS).new/wcb_slice.v
	$(call copy_changed,$(SLICE_VIEWS).new,$(SLICE_VIEWS))

slice-clean:
	rm -rf $(SLICE_WORK)

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

PICTURE_GUI = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads 4

slice-pictures: slice-final
	PICTURE_DB=$(SLICE_WORK)/final.odb PICTURE_VIEW=$(PROJECT_ROOT)/flow/layout_view.tcl PICTURE_WIDTH=360 \
	PICTURE_PNG=$(PROJECT_ROOT)/doc/images/wcb_slice_routed.png $(PICTURE_GUI) $(PROJECT_ROOT)/flow/layout_picture.tcl
	PICTURE_DB=$(SLICE_WORK)/grt.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M5 MIN_CLK_ROUTING_LAYER=M4 \
	PICTURE_REPORT=$(SLICE_WORK)/reports/congestion_picture.rpt PICTURE_WIDTH=360 \
	PICTURE_PNG=$(PROJECT_ROOT)/doc/images/wcb_slice_congestion.png $(PICTURE_GUI) $(PROJECT_ROOT)/flow/congestion_picture.tcl
