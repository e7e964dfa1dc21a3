# ============================================================================
# checks.mk  Own checks of netlists, layouts and flat timing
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
TOP_PLACED_DB   ?= $(or $(TOP_WORK),$(CHECKS_ROOT)/build/wcb_top)/placed.odb
SCAN_NETLIST    ?= $(CHECKS_WORK)/scan_shift/wcb_slice_placed.v

# Final databases, and the netlists and SPEF that sign-off writes from them
SLICE_FINAL_DB      ?= $(CHECKS_ROOT)/build/wcb_slice/results/6_final.odb
TOP_FINAL_DB        ?= $(CHECKS_ROOT)/build/wcb_top/results/asap7/wcb_top/base/6_final.odb
SLICE_SIGNOFF_OUT   ?= $(CHECKS_ROOT)/build/signoff/wcb_slice
TOP_SIGNOFF_OUT     ?= $(CHECKS_ROOT)/build/signoff/wcb_top
SLICE_FINAL_NETLIST ?= $(SLICE_SIGNOFF_OUT)/layout/final.v
TOP_FINAL_NETLIST   ?= $(TOP_SIGNOFF_OUT)/layout/final.v
SLICE_SPEF          ?= $(SLICE_SIGNOFF_OUT)/parasitics/{corner}.spef
TOP_SPEF            ?= $(TOP_SIGNOFF_OUT)/parasitics/{corner}.spef
FLAT_CORNERS        ?= SS,FF
CLOCK_CORNERS       ?= SS,FF,TT

LAYOUT_CHECK = openroad -python -exit -no_splash -threads 4 $(CHECKS_ROOT)/scripts
CASE_BUILD   = openroad -python -exit -no_splash -threads 4 $(CHECK_CASES)
CASE_WORK    = $(CHECKS_WORK)/cases

# With SLICE_SPEF or TOP_SPEF empty, that level's wires are estimated from
# its final database, and the check says so.
FLAT_INPUTS = $(if $(TOP_SPEF),--top-netlist $(TOP_FINAL_NETLIST) --top-spef '$(TOP_SPEF)',--top-db $(TOP_FINAL_DB)) \
              $(if $(SLICE_SPEF),--slice-netlist $(SLICE_FINAL_NETLIST) --slice-spef '$(SLICE_SPEF)',--slice-db $(SLICE_FINAL_DB)) \
              --work $(CHECKS_WORK)/flat
FLAT_STA    = $(CHECKS_ROOT)/scripts/flat_sta

# Layout checks read the final databases unless told otherwise; CI gives
# SLICE_LAYOUT_DB=$(SLICE_PLACED_DB) to check the placed slice.
SLICE_LAYOUT_DB ?= $(SLICE_FINAL_DB)
TOP_LAYOUT_DB   ?= $(TOP_FINAL_DB)
SLICE_SYNTH_DB  ?= $(or $(SLICE_WORK),$(CHECKS_ROOT)/build/wcb_slice)/synth.odb

.PHONY: check-reset-x check-scan check-scan-top check-selftest check-layout check-slice-layout check-top-layout \
        check-flat-timing check-clock-skew check-layout-selftest check-layout-selftest-slice check-layout-selftest-top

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

# The top's chains run through the slices, so both netlists are read.
check-scan-top:
	$(SCAN_SHIFT) $(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) --top wcb_top --work $(CHECKS_WORK)/scan_shift/wcb_top

# ----------------------------------------------------------------------------
# Layout targets that sign-off does not measure
# ----------------------------------------------------------------------------

check-layout: check-slice-layout check-top-layout

check-slice-layout:
	$(LAYOUT_CHECK)/slvt_share.py --database $(SLICE_LAYOUT_DB)
	$(LAYOUT_CHECK)/pin_sides.py --database $(SLICE_LAYOUT_DB)

check-top-layout:
	$(LAYOUT_CHECK)/slvt_share.py --database $(TOP_LAYOUT_DB)
	$(LAYOUT_CHECK)/channel_widths.py --database $(TOP_LAYOUT_DB)
	$(LAYOUT_CHECK)/pin_sides.py --database $(TOP_LAYOUT_DB)

# ----------------------------------------------------------------------------
# Flat timing and clock skew across the hierarchy
# ----------------------------------------------------------------------------

# Both share one session per corner, which the second reuses.
check-flat-timing:
	$(FLAT_STA) --report timing --corners $(FLAT_CORNERS) $(FLAT_INPUTS)

check-clock-skew:
	$(FLAT_STA) --report clocks --corners $(CLOCK_CORNERS) $(FLAT_INPUTS)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A bad case counts only when its check ends with FAIL (exit 1) and names the
# planted fault. Exit 2 means that the check could not run, which fails too.
expect_fail = output=$$($(1)); status=$$?; echo "$$output"; \
  if [ $$status -eq 1 ] && echo "$$output" | grep -q '$(2)'; then echo "check-selftest: expected FAIL seen"; \
  else echo "check-selftest: expected FAIL with '$(2)', got exit $$status"; exit 1; fi

expect_error = output=$$($(1)); status=$$?; echo "$$output"; \
  if [ $$status -eq 2 ] && echo "$$output" | grep -q '$(2)'; then echo "check-selftest: expected ERROR seen"; \
  else echo "check-selftest: expected ERROR with '$(2)', got exit $$status"; exit 1; fi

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
	@$(call expect_fail,$(SCAN_SHIFT) $(CHECK_CASES)/scan_small_sync_end.v \
	  --work $(CHECKS_WORK)/selftest/scan_small_sync_end,ends on synchronizer first stage)
	@$(call expect_error,$(FLAT_STA) --report timing --logs $(CHECK_CASES)/flat_no_hold,FF report lacks: FLAT begin hold)
	@$(call expect_fail,$(FLAT_STA) --report clocks --corners SS --logs $(CHECK_CASES)/flat_skewed,skew across the hierarchy)
	@$(call expect_fail,$(FLAT_STA) --report timing --logs $(CHECK_CASES)/flat_skewed,setup WNS)
	@$(call expect_error,$(FLAT_STA) --report timing --top-db $(CASE_WORK)/absent.odb \
	  --slice-db $(CASE_WORK)/absent.odb --work $(CASE_WORK)/flat,no top database)

# The layout cases are copies of the placed slice and of the placed top,
# each with one planted fault.
check-layout-selftest: check-layout-selftest-slice check-layout-selftest-top

check-layout-selftest-slice:
	mkdir -p $(CASE_WORK)
	@$(call expect_error,$(LAYOUT_CHECK)/slvt_share.py --database $(CASE_WORK)/absent.odb,no database)
	@$(call expect_error,$(LAYOUT_CHECK)/pin_sides.py --database $(SLICE_SYNTH_DB),not placed)
	@$(call expect_error,$(LAYOUT_CHECK)/channel_widths.py --database $(SLICE_PLACED_DB),holds 0 slices)
	$(LAYOUT_CHECK)/slvt_share.py --database $(SLICE_PLACED_DB)
	$(CASE_BUILD)/slvt_swap.py $(SLICE_PLACED_DB) $(CASE_WORK)/slvt_swap.odb
	@$(call expect_fail,$(LAYOUT_CHECK)/slvt_share.py --database $(CASE_WORK)/slvt_swap.odb,SLVT .* above the limit)
	$(LAYOUT_CHECK)/pin_sides.py --database $(SLICE_PLACED_DB)
	$(CASE_BUILD)/pin_move.py $(SLICE_PLACED_DB) $(CASE_WORK)/pin_move_slice.odb
	@$(call expect_fail,$(LAYOUT_CHECK)/pin_sides.py --database $(CASE_WORK)/pin_move_slice.odb,drain_valid is on the west edge)

check-layout-selftest-top:
	mkdir -p $(CASE_WORK)
	$(LAYOUT_CHECK)/channel_widths.py --database $(TOP_PLACED_DB)
	$(CASE_BUILD)/channel_lift_slice.py $(TOP_PLACED_DB) $(CASE_WORK)/channel_lift.odb
	@$(call expect_fail,$(LAYOUT_CHECK)/channel_widths.py --database $(CASE_WORK)/channel_lift.odb,u_slice_2 to u_slice_3 .* too wide)
	$(LAYOUT_CHECK)/slvt_share.py --database $(TOP_PLACED_DB)
	$(LAYOUT_CHECK)/pin_sides.py --database $(TOP_PLACED_DB)
	$(CASE_BUILD)/pin_move.py $(TOP_PLACED_DB) $(CASE_WORK)/pin_move_top.odb
	@$(call expect_fail,$(LAYOUT_CHECK)/pin_sides.py --database $(CASE_WORK)/pin_move_top.odb,west pins of slice 2 reach)
