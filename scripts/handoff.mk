# ============================================================================
# handoff.mk  Hand-off SDC of both levels and their load check
# ============================================================================

HANDOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF       ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK  ?= $(HANDOFF_ROOT)/build/handoff-sdc
HANDOFF_CASES := $(HANDOFF_ROOT)/tests/cases/handoff_sdc
HANDOFF_MODES := func shift bist
KIT_LIBERTY   ?= $(HANDOFF_ROOT)/build/kit/liberty
KIT_NLDM      := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM

# Final databases and parasitics; CI and trials may name a placed database
# with no SPEF instead.
SLICE_HANDOFF_ODB  ?= $(SLICE_WORK)/final.odb
SLICE_HANDOFF_SPEF ?= $(SLICE_RESULT)/6_final.spef
TOP_HANDOFF_ODB    ?= $(TOP_WORK)/final.odb
TOP_HANDOFF_SPEF   ?= $(TOP_RESULT)/6_final.spef
TOP_HANDOFF_VIEWS  ?= $(SLICE_VIEWS)

HANDOFF_SDC_WRITE = openroad -exit -no_splash -threads 2 $(HANDOFF_ROOT)/scripts/handoff_sdc.tcl
HANDOFF_SDC_CHECK = $(HANDOFF_ROOT)/scripts/handoff_sdc_check

.PHONY: kit-liberty handoff-sdc handoff-sdc-slice handoff-sdc-top handoff-sdc-check handoff-sdc-selftest

# ----------------------------------------------------------------------------
# Kit Liberty
# ----------------------------------------------------------------------------

# Run-time copies, one folder a corner: the platform's releases of the five
# libraries in the three Vt flavors, unpacked, and the register file's only
# (typical) view.
KIT_CORNERS  = slow:SS fast:FF typical:TT
KIT_RELEASES = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120

$(KIT_LIBERTY)/%/.done:
	rm -rf $(@D) && mkdir -p $(@D)
	for release in $(KIT_RELEASES); do for vt in L R SL; do \
	  library=$$(ls $(KIT_NLDM)/asap7sc7p5t_$${release%:*}_$${vt}VT_$(patsubst $*:%,%,$(filter $*:%,$(KIT_CORNERS)))_nldm_$${release#*:}.lib*); \
	  name=$${library##*/}; \
	  case $$name in *.gz) gunzip -c $$library > $(@D)/$${name%.gz} ;; *) cp $$library $(@D)/ ;; esac; \
	done; done
	cp $(KIT_NLDM)/fakeregfile_128x64.lib $(@D)/
	test $$(ls $(@D)/*.lib | wc -l) -eq 16
	touch $@

kit-liberty: $(KIT_LIBERTY)/slow/.done $(KIT_LIBERTY)/fast/.done $(KIT_LIBERTY)/typical/.done

# ----------------------------------------------------------------------------
# Generated SDC
# ----------------------------------------------------------------------------

# Arguments: level, database, SPEF (may be empty), hardened block views
define handoff_sdc
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)
	$(foreach mode,$(HANDOFF_MODES),\
	  HANDOFF_ODB=$(2) HANDOFF_SPEF=$(3) HANDOFF_VIEWS=$(4) HANDOFF_LIBERTY=$(KIT_LIBERTY) HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).$(mode).sdc HANDOFF_OUT=$(HANDOFF)/$(1)/$(1).$(mode).sdc \
	  $(HANDOFF_SDC_WRITE) > $(HANDOFF_WORK)/$(1).$(mode).log 2>&1 \
	  && grep -q '^handoff_sdc: wrote' $(HANDOFF_WORK)/$(1).$(mode).log \
	  || { tail -20 $(HANDOFF_WORK)/$(1).$(mode).log; exit 1; };)
endef

handoff-sdc-slice: kit-liberty
	$(call handoff_sdc,wcb_slice,$(SLICE_HANDOFF_ODB),$(SLICE_HANDOFF_SPEF),)

handoff-sdc-top: kit-liberty
	$(call handoff_sdc,wcb_top,$(TOP_HANDOFF_ODB),$(TOP_HANDOFF_SPEF),$(TOP_HANDOFF_VIEWS))

handoff-sdc: handoff-sdc-slice handoff-sdc-top

# ----------------------------------------------------------------------------
# Load check
# ----------------------------------------------------------------------------

# Each SDC is read in a plain sta session in an empty folder, with only the
# hand-off netlist and Liberty. The slice's netlist and views are the
# hand-off's copies.
SLICE_HANDOFF_NETLIST ?= $(HANDOFF)/wcb_slice/wcb_slice.v
TOP_HANDOFF_NETLIST   ?= $(HANDOFF)/wcb_top/6_final.v
TOP_HANDOFF_LIBERTY   ?= $(HANDOFF)/wcb_slice/wcb_slice_slow.lib

handoff-sdc-check: kit-liberty
	$(HANDOFF_SDC_CHECK) --netlist $(SLICE_HANDOFF_NETLIST) --top wcb_slice --log $(HANDOFF_WORK)/check \
	  --liberty $(KIT_LIBERTY)/slow/*.lib -- $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/wcb_slice/wcb_slice.$(mode).sdc)
	$(HANDOFF_SDC_CHECK) --netlist $(TOP_HANDOFF_NETLIST) --top wcb_top --log $(HANDOFF_WORK)/check \
	  --liberty $(KIT_LIBERTY)/slow/*.lib $(TOP_HANDOFF_LIBERTY) \
	  -- $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/wcb_top/wcb_top.$(mode).sdc)

# The good case must load, and each bad one fail for its own fault.
HANDOFF_CASE = $(HANDOFF_SDC_CHECK) --netlist $(HANDOFF_CASES)/small.v --top handoff_small \
                 --liberty $(KIT_LIBERTY)/slow/asap7sc7p5t_INVBUF_LVT_SS_*.lib \
                 $(KIT_LIBERTY)/slow/asap7sc7p5t_SEQ_LVT_SS_*.lib --
handoff_expect = output=$$($(HANDOFF_CASE) $(HANDOFF_CASES)/$(1).sdc); status=$$?; echo "$$output"; \
  if [ $$status -eq 1 ] && echo "$$output" | grep -q '$(2)'; then echo "handoff-sdc-selftest: $(1) fails"; \
  else echo "handoff-sdc-selftest: expected $(1) to fail with '$(2)', got exit $$status"; exit 1; fi

handoff-sdc-selftest: kit-liberty
	$(HANDOFF_CASE) $(HANDOFF_CASES)/good.sdc
	@$(call handoff_expect,missing_source,sources constraints/wcb_top.mission.sdc)
	@$(call handoff_expect,unknown_port,port .store_valid. not found)
	@$(call handoff_expect,procedure,invalid command name .at_mean_arrival.)
	@$(call handoff_expect,not_generated,was not generated)
