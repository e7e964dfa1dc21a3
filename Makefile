# ============================================================================
# Makefile  Build, check and sign-off targets of Silene-WCB
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_OUT  := $(PROJECT_ROOT)/build/signoff-runs

export TMPDIR ?= /tmp

.PHONY: all ci model model-test function-slice function-top early-slice early-top floorplan-check signoff views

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

early-top: top-synth
	signoff run signoff/wcb_top.toml --early $(TOP_WORK)/synth.v --out $(SIGNOFF_OUT)/top-early

floorplan-check: slice-place
	openroad -python -exit -no_splash scripts/floorplan_check.py --level wcb_slice \
	  --database $(SLICE_WORK)/placed.odb --config flow/wcb_slice/config.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model-test function-slice function-top early-slice early-top floorplan-check check-selftest
