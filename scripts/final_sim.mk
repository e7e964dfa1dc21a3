# ============================================================================
# final_sim.mk  Bench runs on the final netlist of the whole design
# ============================================================================

FINAL_SIM_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FINAL_SIM           := $(FINAL_SIM_ROOT)/scripts/final_sim
FINAL_SIM_CUT       := python3 $(FINAL_SIM_ROOT)/tests/cases/final_sim_cut.py
FINAL_SIM_WORK      ?= $(FINAL_SIM_ROOT)/build/checks/final_sim
TOP_FINAL_NETLIST   ?= $(FINAL_SIM_ROOT)/build/signoff/wcb_top/layout/final.v
SLICE_FINAL_NETLIST ?= $(FINAL_SIM_ROOT)/build/signoff/wcb_slice/layout/final.v

.PHONY: check-final-sim check-final-sim-selftest

# ----------------------------------------------------------------------------
# Final netlist simulation
# ----------------------------------------------------------------------------

check-final-sim:
	$(FINAL_SIM) --top-netlist $(TOP_FINAL_NETLIST) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  --work $(FINAL_SIM_WORK)/final

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A bad case counts only when the check ends with the expected exit, 1 for
# FAIL or 2 for a check that could not run, and names every planted fault.
final_sim_expect = output=$$($(1)); status=$$?; echo "$$output"; \
  if [ $$status -eq $(2) ] && echo "$$output" | grep -q '$(3)' && echo "$$output" | grep -q '$(4)'; \
  then echo "check-final-sim-selftest: expected exit $(2) seen"; \
  else echo "check-final-sim-selftest: expected exit $(2) with '$(3)' and '$(4)', got exit $$status"; exit 1; fi

# One case ties slice 5's release_done low at the top, the other ties bank
# 4's write enable low in every slice. The last case reuses the good model
# with no time for its run.
FINAL_SIM_CASE = $(FINAL_SIM_WORK)/cases

check-final-sim-selftest: check-final-sim
	mkdir -p $(FINAL_SIM_CASE)
	$(FINAL_SIM_CUT) release_done $(TOP_FINAL_NETLIST) $(FINAL_SIM_CASE)/wcb_top_release_cut.v 5
	@$(call final_sim_expect,$(FINAL_SIM) --top-netlist $(FINAL_SIM_CASE)/wcb_top_release_cut.v \
	  --slice-netlist $(SLICE_FINAL_NETLIST) --work $(FINAL_SIM_CASE)/release_cut,1,releases never acknowledged,release not acknowledged)
	$(FINAL_SIM_CUT) write_enable $(SLICE_FINAL_NETLIST) $(FINAL_SIM_CASE)/wcb_slice_write_cut.v 4
	@$(call final_sim_expect,$(FINAL_SIM) --top-netlist $(TOP_FINAL_NETLIST) \
	  --slice-netlist $(FINAL_SIM_CASE)/wcb_slice_write_cut.v --work $(FINAL_SIM_CASE)/write_cut,1,BIST: 8 of 72 macros failed .slice 0 bank 4,fault in slice 3 bank 5: 9 of 72)
	@$(call final_sim_expect,$(FINAL_SIM) --top-netlist $(FINAL_SIM_CASE)/absent.v \
	  --slice-netlist $(SLICE_FINAL_NETLIST) --work $(FINAL_SIM_CASE)/absent,2,ERROR no netlist,absent.v)
	@$(call final_sim_expect,$(FINAL_SIM) --top-netlist $(TOP_FINAL_NETLIST) --slice-netlist $(SLICE_FINAL_NETLIST) \
	  --work $(FINAL_SIM_WORK)/final --logs $(FINAL_SIM_CASE)/timeout --runs workload --starts seed1 --run-timeout 0,2,timed out,could not finish)
