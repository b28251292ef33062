# Hand-off views of the top for the chip, read back once, and the clock insertion delays
# (needs tools/tools.mk and mk/pnr.mk)

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_RUN := scripts/run_check.sh
HANDOFF_TIMEOUT ?= 900
TOP_DB := $(TOP_PNR)/6_final.odb
SLICE_DB := $(SLICE_PNR)/5_final.odb
LIBERTY_CORNERS := slow typical fast
SPEF_CORNERS := slow fast
HANDOFF_MODES := func capture shift
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
HANDOFF_SRAM_LEFS := $(SRAM_LEF_SLICE) $(SRAM_LEF_TOP)
HANDOFF_SRAM_LIBS := $(SRAM_LIB_SLICE) $(SRAM_LIB_TOP)

# One router session: $(call handoff_session,script,log,variables)
handoff_session = PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(HANDOFF_WORK) SLICE_VIEWS=$(SLICE_VIEWS) $(3) \
    $(PNR) -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

HANDOFF_VIEWS := $(HANDOFF)/prf_top.gds $(HANDOFF)/prf_top.lef \
    $(foreach corner,$(LIBERTY_CORNERS),$(HANDOFF)/prf_top_$(corner).lib) \
    $(HANDOFF)/prf_top.v $(HANDOFF)/prf_slice.v \
    $(foreach level,prf_top prf_slice,$(foreach corner,$(SPEF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/prf_top_$(mode).sdc) \
    $(HANDOFF)/prf_top.chains $(HANDOFF)/prf_slice.chains

.PHONY: handoff handoff-views

handoff: handoff-views

handoff-views: $(HANDOFF)/views.sha256

$(HANDOFF)/views.sha256: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > views.sha256
	cat $@

# GDS: the flow's merge already holds the slice's own GDS in each of its places, and
# the SRAMs as the kit's empty cells
$(HANDOFF)/prf_top.gds: $(TOP_FINAL)/prf_top.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/prf_top.lef: $(TOP_DB) $(TOP_FLOW) flow/handoff_lef.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,DB=$(TOP_DB) OUT=$@)
	grep -E '^(abstract|obstructions)' $(HANDOFF_WORK)/lef.log

# Timing models in the functional mode, one corner a session
$(HANDOFF)/prf_top_%.lib: $(TOP_DB) $(TOP_FINAL)/prf_top.def $(TOP_STAGE) flow/handoff_timing.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_timing.tcl,$(HANDOFF_WORK)/lib_$*.log,\
	  DB=$(TOP_DB) SPEF=$(TOP_FINAL)/prf_top.spef SDC=$(TOP_SDC) CORNER=$* OUT=$@)

$(HANDOFF)/prf_top.v: $(TOP_DB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_top.log,DB=$(TOP_DB) OUT=$@)

$(HANDOFF)/prf_slice.v: $(SLICE_DB) flow/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_slice.log,DB=$(SLICE_DB) OUT=$@)

# Parasitics: the flow extracts each level once, so each corner is extracted here
$(HANDOFF)/prf_top_%.spef: $(TOP_DB) flow/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_parasitics.tcl,$(HANDOFF_WORK)/spef_top_$*.log,\
	  DB=$(TOP_DB) CORNER=$* MODEL_INDEX=0 OUT=$@)

$(HANDOFF)/prf_slice_%.spef: $(SLICE_DB) flow/handoff_parasitics.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_parasitics.tcl,$(HANDOFF_WORK)/spef_slice_$*.log,\
	  DB=$(SLICE_DB) CORNER=$* MODEL_INDEX=0 OUT=$@)

$(HANDOFF)/prf_top_%.sdc: $(TOP_DB) $(TOP_FINAL)/prf_top.def $(TOP_STAGE) flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  DB=$(TOP_DB) SPEF=$(TOP_FINAL)/prf_top.spef SDC=constraints/prf_top/$*.sdc OUT=$@)

$(HANDOFF)/prf_top.chains: $(TOP_FINAL)/prf_top.chains
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/prf_slice.chains: $(SLICE_VIEWS)/prf_slice.chains
	mkdir -p $(HANDOFF)
	cp $< $@

