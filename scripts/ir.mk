# ============================================================================
# ir.mk  IR report, drop maps and hand-off manifest
# ============================================================================

IR_ROOT           := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_SIGNOFF_OUT ?= $(IR_ROOT)/build/signoff/wcb_slice
TOP_SIGNOFF_OUT   ?= $(IR_ROOT)/build/signoff/wcb_top
HANDOFF           ?= $(IR_ROOT)/build/handoff
IR_WORK           ?= $(IR_ROOT)/build/ir
IR_IMAGES         ?= $(IR_WORK)/images
IR_CASES          := $(IR_ROOT)/tests/cases/ir_signoff
TOP_BUMPS         ?= $(IR_ROOT)/signoff/wcb_top.bumps.toml
RUN_NAME          ?= signoff-$(shell git -C $(IR_ROOT) rev-parse --short=7 HEAD)

IR_REPORT = python3 $(IR_ROOT)/scripts/ir_report.py
IR_MAP    = python3 $(IR_ROOT)/scripts/ir_map.py

.PHONY: ir-report ir-maps handoff-extras handoff-manifest ir-selftest

# ----------------------------------------------------------------------------
# Report and maps
# ----------------------------------------------------------------------------

ir-report:
	$(IR_REPORT) --slice $(SLICE_SIGNOFF_OUT) --top $(TOP_SIGNOFF_OUT) --run $(RUN_NAME) \
	  --output $(IR_WORK)/ir_report.rst --csv $(IR_WORK)/ir_report.csv

# For the documents: make ir-maps IR_IMAGES=doc/images
ir-maps:
	$(IR_MAP) --signoff $(SLICE_SIGNOFF_OUT) --level wcb_slice --run $(RUN_NAME) --output $(IR_IMAGES)
	$(IR_MAP) --signoff $(TOP_SIGNOFF_OUT) --level wcb_top --run $(RUN_NAME) --output $(IR_IMAGES) \
	  --blocks $(SLICE_SIGNOFF_OUT) --bumps $(TOP_BUMPS)

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The virus activity is that of the workload run's steady-state window, as
# sign-off annotated it for power and IR, with the bench's log of that run.
# ir-report refuses a sign-off run whose power counted the whole workload.
handoff-extras: ir-report ir-maps
	mkdir -p $(HANDOFF)/wcb_slice/activity $(HANDOFF)/wcb_top/activity $(HANDOFF)/ir
	cp $(SLICE_SIGNOFF_OUT)/activity/activity.tcl $(SLICE_SIGNOFF_OUT)/activity/run.log $(HANDOFF)/wcb_slice/activity/
	cp $(TOP_SIGNOFF_OUT)/activity/activity.tcl $(TOP_SIGNOFF_OUT)/activity/run.log $(HANDOFF)/wcb_top/activity/
	cp $(IR_WORK)/ir_report.rst $(IR_WORK)/ir_report.csv $(IR_IMAGES)/wcb_slice_vdd_ir.png \
	   $(IR_IMAGES)/wcb_slice_vss_ir.png $(IR_IMAGES)/wcb_top_vdd_ir.png $(IR_IMAGES)/wcb_top_vss_ir.png $(HANDOFF)/ir/

# Written last, so that it lists every file of the hand-off
handoff-manifest:
	python3 $(IR_ROOT)/scripts/handoff_manifest.py --handoff $(HANDOFF) --run $(RUN_NAME) \
	  --signoff $(SLICE_SIGNOFF_OUT) --signoff $(TOP_SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A bad case counts only with the expected exit status (1 over a limit, 2
# for an input that cannot be read) and a message naming its fault.
ir_expect = output=$$($(1)); status=$$?; echo "$$output"; \
  if [ $$status -eq $(2) ] && echo "$$output" | grep -q '$(3)'; then echo "ir-selftest: exit $(2) seen"; \
  else echo "ir-selftest: expected exit $(2) with '$(3)', got exit $$status"; exit 1; fi

IR_CASE_OUT = --output $(IR_WORK)/selftest/ir_report.rst --csv $(IR_WORK)/selftest/ir_report.csv

ir-selftest:
	$(IR_REPORT) --slice $(IR_CASES)/good/wcb_slice --top $(IR_CASES)/good/wcb_top --run case $(IR_CASE_OUT)
	@$(call ir_expect,$(IR_REPORT) --slice $(IR_CASES)/truncated/wcb_slice --top $(IR_CASES)/good/wcb_top \
	  --run case $(IR_CASE_OUT),2,VDD.voltage.csv does not end with a full line)
	@$(call ir_expect,$(IR_REPORT) --slice $(IR_CASES)/good/wcb_slice --top $(IR_CASES)/no_ir/wcb_top \
	  --run case $(IR_CASE_OUT),2,has no ir check)
	@$(call ir_expect,$(IR_REPORT) --slice $(IR_CASES)/good/wcb_slice --top $(IR_CASES)/over_limit/wcb_top \
	  --run case $(IR_CASE_OUT),1,over the limit: wcb_top VSS)
	@$(call ir_expect,$(IR_REPORT) --slice $(IR_CASES)/good/wcb_slice --top $(IR_CASES)/whole_run/wcb_top \
	  --run case $(IR_CASE_OUT),2,not the virus window)
	@$(call ir_expect,$(IR_MAP) --signoff $(IR_CASES)/truncated/wcb_slice --level wcb_slice --run case \
	  --output $(IR_WORK)/selftest,2,does not end with a full line)
	@$(call ir_expect,python3 $(IR_ROOT)/scripts/handoff_manifest.py --handoff $(IR_WORK)/selftest/absent \
	  --run case,2,no hand-off folder)
