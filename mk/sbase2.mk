# The 1.0 GHz grade's second slice base (prf_slice_1ghz_base2): release 2.2's function with
# the late write-back stages held in place (eco/prf_slice_1ghz_base2.rtl.patch on ECO 2's
# copy of the sources), laid out in release 1.2's slice outline and pins with the grade's
# settings and the held entries' clock gates balanced into the slice's tree. Release 2.1's
# grade slice keeps its own folders, settings and rules.

S2 ?= $(BUILD)/sbase2
S2_SRC := $(S2)/src
S2_PATCHES := $(E2_PATCHES) eco/prf_slice_1ghz_base2.rtl.patch

.PHONY: s2-src
s2-src: $(S2_SRC)/applied

$(S2_SRC)/applied: $(call content,s2-src,$(ECO1_BASE_SOURCES) $(S2_PATCHES))
	rm -rf $(S2_SRC)
	mkdir -p $(S2_SRC)
	cp -r rtl tb $(S2_SRC)/
	for patch in $(S2_PATCHES); do \
	  patch -p1 -d $(S2_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# Synthesis of the slice by the release's script, with the grade's functional constraints
S2_SYNTH := $(S2)/synth
S2_RTL_FILES = $(patsubst rtl/%,$(S2_SRC)/rtl/%,$(RTL_FILES))
S2_SLICE_NETLIST := $(S2_SYNTH)/prf_slice/prf_slice.v

.PHONY: s2-synth
s2-synth: $(S2_SLICE_NETLIST)

$(S2_SLICE_NETLIST): $(S2_SRC)/applied \
    $(call content,s2-synth,$(wildcard constraints/prf_slice_1ghz/*.sdc constraints/prf_slice/*.sdc) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,prf_slice,$(S2_RTL_FILES),$(G1_SLICE_SDC),$(@D),$(SRAM_LIB_SLICE),)
	cat $(@D)/prf_slice.counts.txt

# Layout: the release's slice stage rules (mk/pnr.mk) in a make of their own, with the
# base's folders, netlist and settings and the grade's constraints
S2_SLICE_PNR := $(S2)/prf_slice/pnr
S2_SLICE_FINAL := $(S2)/prf_slice/final
S2_SLICE_VIEWS := $(S2)/prf_slice/views
S2_SLICE_SETTINGS := flow/prf_slice_1ghz_base2.vars.tcl
S2_SLICE_CONFIG := signoff/prf_slice_1ghz_base2.toml

S2_VARS = BUILD=$(S2) SLICE_PNR=$(S2_SLICE_PNR) SLICE_FINAL=$(S2_SLICE_FINAL) SLICE_VIEWS=$(S2_SLICE_VIEWS) \
    SLICE_NETLIST=$(S2_SLICE_NETLIST) SLICE_SDC=$(G1_SLICE_SDC) SLICE_SETTINGS=$(S2_SLICE_SETTINGS) \
    SLICE_FLOW_INPUTS="$(wildcard constraints/prf_slice_1ghz/*.sdc) flow/prf_slice_1ghz.vars.tcl flow/spare.vars.tcl \
      flow/vt_recovery.tcl flow/slice_routed_hold.tcl"

s2_make = $(MAKE) --no-print-directory $(1) $(S2_VARS)

S2_STAGES := floorplan-slice place-slice cts-slice route-slice finish-slice views-slice chains-slice check-floorplan

.PHONY: $(addprefix s2-,$(S2_STAGES)) s2-layout
$(addprefix s2-,$(S2_STAGES)): s2-synth
	$(call s2_make,$(@:s2-%=%))

s2-layout: s2-synth
	$(call s2_make,finish-slice views-slice chains-slice)

# Sign-off of the base, and its early check on the placed slice
.PHONY: s2-signoff s2-early
s2-signoff: s2-synth $(SRAM_POWER_VIEWS)
	$(call s2_make,finish-slice views-slice chains-slice)
	signoff run $(S2_SLICE_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-slice-base2.txt

s2-early: s2-place-slice $(SRAM_POWER_VIEWS)
	signoff run $(S2_SLICE_CONFIG) --early $(S2_SLICE_PNR)/2_place.def --out $(SIGNOFF_OUT)/prf_slice_1ghz_base2-early

# Clock arrival of the held entries behind their gates against the slice's other registers,
# on the final layout: the means within 10 ps at FF and 15 ps at SS
S2_CLOCK_GROUPS := $(S2)/clock_groups
S2_GROUP_LIMITS := fast:10 slow:15
s2_groups = PLATFORM_DIR=$(KIT_DIR) CORNER=$(1) LIMIT_PS=$(2) RESULT=$(S2_CLOCK_GROUPS)/$(1).txt \
    SLICE_NETLIST=$(S2_SLICE_FINAL)/prf_slice.v SLICE_SPEF=$(S2_SLICE_FINAL)/prf_slice.spef \
    SDC=$(S2_SLICE_VIEWS)/sdc/func.sdc SRAM_LEFS="$(SRAM_LEF_SLICE)" SRAM_LIBS="$(SRAM_LIB_SLICE)" \
    SRAM_PATTERN='fakeregfile_*' $(PNR) -threads $(THREADS) -exit scripts/slice_clock_groups.tcl \
    > $(S2_CLOCK_GROUPS)/$(1).log 2>&1 || { tail -20 $(S2_CLOCK_GROUPS)/$(1).log; exit 1; }

.PHONY: s2-clock-groups
s2-clock-groups:
	$(call check_files,$(S2_SLICE_FINAL)/prf_slice.v $(S2_SLICE_FINAL)/prf_slice.spef $(S2_SLICE_VIEWS)/sdc/func.sdc)
	mkdir -p $(S2_CLOCK_GROUPS)
	status=0; \
	for entry in $(S2_GROUP_LIMITS); do \
	  $(call s2_groups,$${entry%%:*},$${entry##*:}); \
	  grep -q 'limit.*: PASS$$' $(S2_CLOCK_GROUPS)/$${entry%%:*}.txt || status=1; \
	done; \
	cat $(S2_CLOCK_GROUPS)/fast.txt $(S2_CLOCK_GROUPS)/slow.txt; exit $$status

# The fault bench in the simulator on the base's sources (the top's design description
# names them): a clean run must pass, and every kept mutant (tests/mutants), applied to a
# copy, must end on BENCH FAIL
S2_TB := $(S2)/tb
S2_DESIGN := designs/prf_top_1ghz_base3.json
s2_design = $(shell python3 -c 'import json; d = json.load(open("$(S2_DESIGN)")); print($(1))' 2>/dev/null)
S2_TB_RTL := $(call s2_design," ".join(d["files"]))
S2_TB_BENCH := $(call s2_design," ".join(d["bench"]["files"]))
S2_TB_CELLS := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(S2_SRC)/tb/prf_tb_cells.sv

.PHONY: s2-check-faults
s2-check-faults: s2-src
	$(if $(value sim_bench),,$(error tools/tools.mk gives no sim_bench))
	@test -n "$(S2_TB_RTL)" && test -n "$(S2_TB_BENCH)" || { echo "no sources in $(S2_DESIGN)"; exit 1; }
	@test -n "$(TB_MUTANT_PATCHES)" || { echo "no mutant patches"; exit 1; }
	@mkdir -p $(S2_TB)/sim
	@printf '%s\n' $(S2_TB_RTL) $(TB_MACROS) $(S2_TB_CELLS) $(S2_TB_BENCH) $(S2_SRC)/tb/prf_tb_faults.sv > $(S2_TB)/sim/faults.f
	@scripts/run_check.sh "fault bench on the base's sources" $(E2_TB_SECONDS) $(S2_TB)/sim/faults.log \
	  $(S2_TB)/sim/faults.log '^BENCH PASS$$' \
	  $(call sim_bench,$(S2_TB)/sim/faults.f,$(TB_FAULTS_TOP),1,$(E2_FAULTS_PLUSARGS))
	@failed=""; \
	for patch in $(TB_MUTANT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(S2_TB)/mutants/$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(S2_SRC)/rtl $$dir/rtl; \
	  if ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	    echo "mutant $$name: FAIL (the patch does not apply)"; failed="$$failed $$name"; continue; \
	  fi; \
	  printf '%s\n' $(patsubst $(S2_SRC)/rtl/%,$$dir/rtl/%,$(S2_TB_RTL)) $(TB_MACROS) $(S2_TB_CELLS) \
	    $(S2_TB_BENCH) $(S2_SRC)/tb/prf_tb_faults.sv > $$dir/files.f; \
	  if scripts/run_check.sh --expect-fail "mutant $$name" $(E2_TB_SECONDS) $$dir/run.log $$dir/run.log \
	       '^BENCH FAIL' $(call sim_bench,$$dir/files.f,$(TB_FAULTS_TOP),1,$(E2_FAULTS_PLUSARGS)) > $$dir/check.log 2>&1; then \
	    echo "mutant $$name: caught ($$(grep -m1 'BENCH ERROR' $$dir/run.log | cut -c1-150))"; \
	  else \
	    echo "mutant $$name: survived ($$(tail -n 1 $$dir/check.log))"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "fault bench mutants not caught:$$failed"; exit 1; fi; \
	echo "fault bench mutants on the second slice base's sources: all $(words $(TB_MUTANT_PATCHES)) caught"

# Power breakdown of the base (mk/power_breakdown.mk) on its final layout, with its sources
S2_POWER_VARS = POWER_SLICE_NAME=prf_slice_1ghz_base2 POWER_SLICE_NETLIST=$(S2_SLICE_FINAL)/prf_slice.v \
    POWER_SLICE_SPEF=$(S2_SLICE_FINAL)/prf_slice.spef \
    POWER_SLICE_HOLD_LISTS="$(addprefix $(S2_SLICE_PNR)/,hold_cells_cts.txt hold_cells_route.txt hold_cells_routed.txt)" \
    POWER_SLICE_HOLD_LOGS="$(S2_SLICE_PNR)/3_cts.log $(S2_SLICE_PNR)/4_route.log" POWER_SLICE_SOURCES=$(S2_SRC) \
    POWER_SLICE_SIGNOFF=$(BUILD)/signoff/prf_slice_1ghz_base2/report.json

.PHONY: s2-power-breakdown
s2-power-breakdown: s2-src
	$(MAKE) --no-print-directory power-breakdown-slice $(S2_POWER_VARS)
