# ============================================================================
# Makefile  Build, check and sign-off targets of Silene-WCB
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT  := $(PROJECT_ROOT)/build/signoff-runs

export TMPDIR ?= /tmp

# The top is built on the final slice views. CI builds it on the placed
# slice's views, which are ready about an hour earlier.
SLICE_VIEW_STAGE ?= final
ifeq ($(SLICE_VIEW_STAGE),placed)
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/views-placed
endif

.PHONY: all ci ci-steps model-test function-slice function-top early-slice early-top floorplan-check floorplan-selftest

all: handoff

# The flow's own makefile writes a stage's database and SDC in one rule, and
# under parallel jobs it stopped on the SDC of the top's floorplan, so every
# level runs one job at a time.
.NOTPARALLEL:

include flow/wcb_slice.mk
include flow/wcb_top.mk
-include scripts/checks.mk
-include scripts/ir.mk
-include scripts/handoff.mk
-include scripts/final_sim.mk
-include formal/formal.mk
-include murphi/model.mk

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	cd $(PROJECT_ROOT) && python3 -m pytest -q model

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

function-slice:
	signoff run signoff/wcb_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice-function

function-top:
	signoff run signoff/wcb_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top-function

early-slice: slice-place
	signoff run signoff/wcb_slice.toml --early $(SLICE_WORK)/placed.odb --out $(SIGNOFF_OUT)/slice-early

top-synth: $(if $(filter placed,$(SLICE_VIEW_STAGE)),slice-early-views,slice-views)

early-top: top-synth
	signoff run signoff/wcb_top.toml --early $(TOP_WORK)/synth.v --out $(SIGNOFF_OUT)/top-early

FLOORPLAN_CHECK = openroad -python -exit -no_splash scripts/floorplan_check.py --level wcb_slice \
                    --floorplan $(SLICE_WORK)/floorplan.odb

floorplan-check: slice-place
	$(FLOORPLAN_CHECK) --database $(SLICE_WORK)/placed.odb --config flow/wcb_slice/config.mk

# Each bad case must fail the check.
floorplan-selftest: floorplan-check
	! $(FLOORPLAN_CHECK) --database $(SLICE_WORK)/placed.odb --config tests/cases/floorplan_bad_config.mk
	openroad -python -exit -no_splash tests/cases/floorplan_flip_macro.py $(SLICE_WORK)/placed.odb $(SLICE_WORK)/flipped.odb
	! $(FLOORPLAN_CHECK) --database $(SLICE_WORK)/flipped.odb --config flow/wcb_slice/config.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	$(MAKE) --no-print-directory SLICE_VIEW_STAGE=placed ci-steps

ci-steps: model-test function-slice function-top early-slice early-top floorplan-selftest check-selftest \
          check-layout-selftest-slice ir-selftest handoff-sdc-selftest formal-exceptions exception-checks-selftest

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level from the checkout to GDS, the sign-off command at each level
# (the slice first, since the top takes its power from the slice's run) and
# the own checks. Every step runs even when one before it fails, and the
# summary fails if any did.
SIGNOFF_STATUS := $(PROJECT_ROOT)/build/signoff-status
SIGNOFF_CHECKS  = check-layout check-scan check-scan-top check-reset-x check-flat-timing check-clock-skew \
                  check-final-sim
FINAL_FILES     = SLICE_NETLIST=$(SLICE_RESULT)/6_final.v TOP_NETLIST=$(TOP_RESULT)/6_final.v \
                  SCAN_NETLIST=$(SLICE_RESULT)/6_final.v \
                  SLICE_FINAL_NETLIST=$(SLICE_RESULT)/6_final.v TOP_FINAL_NETLIST=$(TOP_RESULT)/6_final.v \
                  SLICE_SPEF=$(SLICE_RESULT)/6_final.spef TOP_SPEF=$(TOP_RESULT)/6_final.spef

record = $(1) && echo "PASS $(2)" >> $(SIGNOFF_STATUS) || echo "FAIL $(2)" >> $(SIGNOFF_STATUS)

.PHONY: signoff signoff-slice signoff-top signoff-checks handoff

signoff: signoff-checks
	@$(call record,$(MAKE) --no-print-directory ir-report,ir-report)
	@$(call record,$(MAKE) --no-print-directory ir-maps,ir-maps)
	@cat $(SIGNOFF_STATUS)
	@! grep -q '^FAIL' $(SIGNOFF_STATUS)

signoff-slice: slice-views
	rm -f $(SIGNOFF_STATUS)
	$(call record,signoff run signoff/wcb_slice.toml,signoff wcb_slice)

signoff-top: signoff-slice top-final
	$(call record,signoff run signoff/wcb_top.toml,signoff wcb_top)

signoff-checks: signoff-top
	$(foreach check,$(SIGNOFF_CHECKS),$(call record,$(MAKE) --no-print-directory $(check) $(FINAL_FILES),$(check));)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF := $(PROJECT_ROOT)/build/handoff

handoff: slice-views top-final
	mkdir -p $(HANDOFF)/wcb_slice $(HANDOFF)/wcb_top
	cp $(SLICE_VIEWS)/wcb_slice.lef $(SLICE_VIEWS)/wcb_slice_*.lib $(SLICE_VIEWS)/wcb_slice.gds \
	   $(SLICE_VIEWS)/wcb_slice.v $(SLICE_RESULT)/6_final.spef $(HANDOFF)/wcb_slice/
	cp $(TOP_WORK)/final.gds $(TOP_RESULT)/6_final.v $(TOP_RESULT)/6_final.spef $(HANDOFF)/wcb_top/
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-check
	$(MAKE) --no-print-directory handoff-extras
	$(MAKE) --no-print-directory handoff-manifest
