# ============================================================================
# formal.mk  Proofs and checks behind the timing exceptions
# ============================================================================

FORMAL_WORK ?= $(PROJECT_ROOT)/build/formal

.PHONY: formal-exceptions exception-checks-selftest

# ----------------------------------------------------------------------------
# Proofs on the RTL
# ----------------------------------------------------------------------------

# Each proof must pass, and each mutant task must fail on its named
# property. A task that stops with an error counts as a failed check.
formal_prove  = cd $(PROJECT_ROOT)/formal && sby -f -d $(FORMAL_WORK)/$(1)_proof $(1).sby proof \
                  > $(FORMAL_WORK)/$(1)_proof.log 2>&1 \
                && grep -q '^PASS' $(FORMAL_WORK)/$(1)_proof/status \
                && echo "PASS proof $(1)"
formal_refute = cd $(PROJECT_ROOT)/formal && ! sby -f -d $(FORMAL_WORK)/$(1)_$(2) $(1).sby $(2) \
                  > $(FORMAL_WORK)/$(1)_$(2).log 2>&1 \
                && grep -q '^FAIL' $(FORMAL_WORK)/$(1)_$(2)/status \
                && grep -q 'failed assertion [a-z_]*\.$(3) ' $(FORMAL_WORK)/$(1)_$(2).log \
                && echo "PASS $(1) $(2) fails $(3)"

formal-exceptions:
	mkdir -p $(FORMAL_WORK)
	$(call formal_prove,wcb_reset_sync)
	$(call formal_refute,wcb_reset_sync,mutant_pin_tap,reset_pin_first_stage_only)
	$(call formal_refute,wcb_reset_sync,mutant_bypass_polarity,bypass_silent_when_settled)
	$(call formal_prove,wcb_core_reset)
	$(call formal_refute,wcb_core_reset,mutant_direct_mbist,hold_from_synchronizers)
	$(call formal_prove,wcb_slice_port)
	$(call formal_refute,wcb_slice_port,mutant_test_mode_register,test_mode_reaches_no_register)

# ----------------------------------------------------------------------------
# Bench assertions on bad sequences
# ----------------------------------------------------------------------------

EXCEPTION_CHECKS     = tb/wcb_exception_checks.sv tb/wcb_test_mode_checks.sv
EXCEPTION_BAD_BENCH  = tests/cases/exception_checks_bad_tb.sv
EXCEPTION_SEQUENCES  = scan_en_low_at_speed scan_en_moves_in_test_mode reset_pins_still_in_test_mode \
                       fabric_reset_still_in_test_mode mbist_mode_moves_outside_test \
                       test_mode_moves_on_quiet_ports test_mode_moves_with_fabric_reset_still

# The legal sequence must pass, and every other one must stop on the
# assertion that it is named after.
exception-checks-selftest:
	mkdir -p $(FORMAL_WORK)/checks
	cd $(PROJECT_ROOT) && verilator --binary --timing -Wno-fatal -j 2 --top-module exception_checks_bad_tb \
	  --Mdir $(FORMAL_WORK)/checks/obj -o exception_checks_bad_tb $(EXCEPTION_CHECKS) $(EXCEPTION_BAD_BENCH) \
	  > $(FORMAL_WORK)/checks/build.log 2>&1
	$(FORMAL_WORK)/checks/obj/exception_checks_bad_tb +sequence=legal > $(FORMAL_WORK)/checks/legal.log 2>&1
	grep -qx 'BENCH PASS' $(FORMAL_WORK)/checks/legal.log && ! grep -q 'Assertion failed' $(FORMAL_WORK)/checks/legal.log
	@echo "PASS legal sequence"
	$(foreach sequence,$(EXCEPTION_SEQUENCES),\
	  ! $(FORMAL_WORK)/checks/obj/exception_checks_bad_tb +sequence=$(sequence) \
	    > $(FORMAL_WORK)/checks/$(sequence).log 2>&1 \
	  && grep -q 'Assertion failed in [a-z_.]*\.$(sequence):' $(FORMAL_WORK)/checks/$(sequence).log \
	  && echo "PASS $(sequence) fails on its bad sequence" || exit 1;)
