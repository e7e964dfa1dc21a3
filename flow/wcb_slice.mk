# ============================================================================
# wcb_slice.mk  Slice flow stages from synthesis to clock tree
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
SLICE_WORK   ?= $(PROJECT_ROOT)/build/wcb_slice
SLICE_CONFIG := $(PROJECT_ROOT)/flow/wcb_slice/config.mk
SLICE_RESULT := $(SLICE_WORK)/results
KIT_VIEWS    ?= $(PROJECT_ROOT)/build/kit
MACRO_POWER  := $(KIT_VIEWS)/fakeregfile_128x64_nopower.lib

SLICE_ORFS = cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
               RESULTS_DIR=$(SLICE_RESULT) LOG_DIR=$(SLICE_WORK)/logs \
               REPORTS_DIR=$(SLICE_WORK)/reports OBJECTS_DIR=$(SLICE_WORK)/objects \
               MACRO_VIEWS=$(KIT_VIEWS)

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-cts slice-clean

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

# SLICE_HEIGHT fixes the core height once the outline is frozen.
slice-floorplan: slice-synth
	openroad -python -exit -threads 4 -no_splash $(PROJECT_ROOT)/flow/wcb_slice_floorplan.py \
	  --database $(SLICE_WORK)/synth.odb --output $(SLICE_WORK)/floorplan \
	  $(if $(SLICE_HEIGHT),--height $(SLICE_HEIGHT))
	$(SLICE_ORFS) floorplan
	cp $(SLICE_RESULT)/2_floorplan.odb $(SLICE_WORK)/floorplan.odb

slice-place: slice-floorplan
	$(SLICE_ORFS) place
	cp $(SLICE_RESULT)/3_place.odb $(SLICE_WORK)/placed.odb

# Early views for the top, one corner a session, since with both corners
# loaded the fast view takes the slow clock-to-output.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views

slice-views: slice-place
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract
	$(SLICE_ORFS) ABSTRACT_SOURCE=3_place CORNERS=typical do-generate_abstract
	mkdir -p $(SLICE_VIEWS)
	cp $(SLICE_RESULT)/wcb_slice.lef $(SLICE_VIEWS)/
	cp $(SLICE_RESULT)/wcb_slice_slow.lib $(SLICE_RESULT)/wcb_slice_fast.lib $(SLICE_RESULT)/wcb_slice_typical.lib $(SLICE_VIEWS)/

slice-cts: slice-place
	$(SLICE_ORFS) cts
	cp $(SLICE_RESULT)/4_cts.odb $(SLICE_WORK)/cts.odb

slice-clean:
	rm -rf $(SLICE_WORK)
