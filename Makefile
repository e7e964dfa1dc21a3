# ============================================================================
# Makefile  Build, check and sign-off targets of Silene-WCB
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT  := $(PROJECT_ROOT)/build/signoff-runs

export TMPDIR ?= /tmp

.PHONY: all ci model-test function-slice function-top early-slice early-top floorplan-check floorplan-selftest

all: slice-place top-place

include flow/wcb_slice.mk
include flow/wcb_top.mk
-include scripts/checks.mk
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
	signoff run signoff/wcb_slice.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/slice-function

function-top:
	signoff run signoff/wcb_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/top-function

early-slice: slice-place
	signoff run signoff/wcb_slice.toml --early $(SLICE_WORK)/placed.odb --out $(SIGNOFF_OUT)/slice-early

top-synth: slice-views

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

ci: model-test function-slice function-top early-slice early-top floorplan-selftest check-selftest
