# ============================================================================
# checks.mk  Reset unknown-state and scan shift checks
# ============================================================================

CHECKS_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK     ?= $(CHECKS_ROOT)/build/checks
CHECK_CASES     := $(CHECKS_ROOT)/tests/cases
RESET_XCHECK    := $(CHECKS_ROOT)/scripts/reset_xcheck
SCAN_SHIFT      := $(CHECKS_ROOT)/scripts/scan_shift

# Netlists and databases
SLICE_NETLIST   ?=
TOP_NETLIST     ?=
SLICE_PLACED_DB ?= $(or $(SLICE_WORK),$(CHECKS_ROOT)/build/wcb_slice)/placed.odb
SCAN_NETLIST    ?= $(CHECKS_WORK)/scan_shift/wcb_slice_placed.v

.PHONY: check-reset-x check-scan check-selftest

# ----------------------------------------------------------------------------
# Reset unknown-state check
# ----------------------------------------------------------------------------

check-reset-x:
	$(RESET_XCHECK) --level slice
	$(RESET_XCHECK) --level top
ifneq ($(SLICE_NETLIST),)
	$(RESET_XCHECK) --level slice --netlist $(SLICE_NETLIST)
endif
ifneq ($(TOP_NETLIST),)
	$(RESET_XCHECK) --level top --netlist $(TOP_NETLIST) $(if $(SLICE_NETLIST),--netlist $(SLICE_NETLIST))
endif

# ----------------------------------------------------------------------------
# Scan shift check
# ----------------------------------------------------------------------------

$(CHECKS_WORK)/scan_shift/wcb_slice_placed.v: $(SLICE_PLACED_DB)
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $@.tcl
	openroad -exit -no_splash -threads 4 $@.tcl

check-scan: $(SCAN_NETLIST)
	$(SCAN_SHIFT) $(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A bad case counts only when its check ends with FAIL (exit 1) and names the
# planted fault. Exit 2 means that the check could not run, which fails too.
expect_fail = output=$$($(1)); status=$$?; echo "$$output"; \
  if [ $$status -eq 1 ] && echo "$$output" | grep -q '$(2)'; then echo "check-selftest: expected FAIL seen"; \
  else echo "check-selftest: expected FAIL with '$(2)', got exit $$status"; exit 1; fi

check-selftest:
	$(RESET_XCHECK) --level slice --case $(CHECK_CASES)/reset_xcheck_good_slice.sv
	@$(call expect_fail,$(RESET_XCHECK) --level slice --case $(CHECK_CASES)/reset_xcheck_bad_slice.sv,unknown drain_valid)
	$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_good.v --work $(CHECKS_WORK)/selftest/scan_small_good
	@$(call expect_fail,$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_broken.v \
	  --work $(CHECKS_WORK)/selftest/scan_small_broken,broken after chain_c/flop_1)
	@$(call expect_fail,$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_mixed.v \
	  --work $(CHECKS_WORK)/selftest/scan_small_mixed,mixes clock domains)
	@$(call expect_fail,$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_scan_enable.v \
	  --work $(CHECKS_WORK)/selftest/scan_small_scan_enable,shift: .* wrong bits)
	@$(call expect_fail,$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_good.v --max-length 4 \
	  --work $(CHECKS_WORK)/selftest/scan_small_limit,longer than 4)
