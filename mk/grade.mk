# The 1.0 GHz speed grade (prf_slice_1ghz, prf_top_1ghz): release 1.2's function (the
# release's RTL with ECO 1's patch) built by the same flow scripts with the grade's clock
# periods, budgets, settings, build folders and sign-off configurations. Release 1.2's own
# targets and folders are not touched: the layout stages run in a make of their own with
# the grade's folders and settings, and the grade's synthesis and sources have rules here.

G1 ?= $(BUILD)/1ghz
G1_SRC := $(G1)/src
G1_SYNTH := $(G1)/synth

# Sources: the release's RTL and bench, ECO 1's patches, then the grade's own RTL patches
# (grade/*.patch, each with the report that calls for it), in name order. A hunk that does
# not apply exactly stops the build.
G1_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade/*.patch))

.PHONY: g1-src
g1-src: $(G1_SRC)/applied

$(G1_SRC)/applied: $(call content,g1-src,$(ECO1_BASE_SOURCES) $(G1_PATCHES))
	rm -rf $(G1_SRC)
	mkdir -p $(G1_SRC)
	cp -r rtl tb $(G1_SRC)/
	for patch in $(G1_PATCHES); do \
	  patch -p1 -d $(G1_SRC) --fuzz=0 --no-backup-if-mismatch --quiet < $$patch; \
	done
	touch $@

# Synthesis of both levels by the release's script, with the grade's functional constraints
G1_RTL_FILES = $(patsubst rtl/%,$(G1_SRC)/rtl/%,$(RTL_FILES))
G1_SLICE_SDC := constraints/prf_slice_1ghz/func.sdc
G1_TOP_SDC := constraints/prf_top_1ghz/flow.sdc
G1_SLICE_NETLIST := $(G1_SYNTH)/prf_slice/prf_slice.v
G1_TOP_NETLIST := $(G1_SYNTH)/prf_top/prf_top.v

.PHONY: g1-synth g1-synth-slice g1-synth-top
g1-synth: g1-synth-slice g1-synth-top
g1-synth-slice: $(G1_SLICE_NETLIST)
g1-synth-top: $(G1_TOP_NETLIST)

$(G1_SLICE_NETLIST): $(G1_SRC)/applied \
    $(call content,g1-synth-slice,$(wildcard constraints/prf_slice_1ghz/*.sdc constraints/prf_slice/*.sdc) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,prf_slice,$(G1_RTL_FILES),$(G1_SLICE_SDC),$(@D),$(SRAM_LIB_SLICE),)
	cat $(@D)/prf_slice.counts.txt

$(G1_TOP_NETLIST): $(G1_SRC)/applied \
    $(call content,g1-synth-top,$(wildcard constraints/prf_top_1ghz/*.sdc constraints/prf_top/*.sdc) tools/synth.tcl)
	mkdir -p $(@D)
	$(call synthesize,prf_top,$(G1_RTL_FILES),$(G1_TOP_SDC),$(@D),$(SRAM_LIB_TOP),$(TOP_BLACKBOXES))
	cat $(@D)/prf_top.counts.txt

# Layout: the release's stage rules (mk/pnr.mk) in a make of their own, with the grade's
# folders, netlists, constraints and settings
G1_SLICE_PNR := $(G1)/prf_slice/pnr
G1_SLICE_FINAL := $(G1)/prf_slice/final
G1_SLICE_VIEWS := $(G1)/prf_slice/views
G1_TOP_PNR := $(G1)/prf_top/pnr
G1_TOP_FINAL := $(G1)/prf_top/final
G1_TOP_CONFIG := signoff/prf_top_1ghz.toml
G1_SLICE_SETTINGS := flow/prf_slice_1ghz.vars.tcl
G1_TOP_SETTINGS := flow/prf_top_1ghz.vars.tcl
G1_SLICE_CONFIG := signoff/prf_slice_1ghz.toml

G1_VARS = BUILD=$(G1) SLICE_PNR=$(G1_SLICE_PNR) SLICE_FINAL=$(G1_SLICE_FINAL) SLICE_VIEWS=$(G1_SLICE_VIEWS) \
    TOP_PNR=$(G1_TOP_PNR) TOP_FINAL=$(G1_TOP_FINAL) \
    SLICE_NETLIST=$(G1_SLICE_NETLIST) TOP_NETLIST=$(G1_TOP_NETLIST) \
    SLICE_SDC=$(G1_SLICE_SDC) TOP_SDC=$(G1_TOP_SDC) TOP_SHIFT_SDC=constraints/prf_top_1ghz/shift.sdc \
    TOP_SIGNOFF_CONFIG=$(G1_TOP_CONFIG) \
    SLICE_SETTINGS=$(G1_SLICE_SETTINGS) TOP_SETTINGS=$(G1_TOP_SETTINGS) \
    SLICE_FLOW_INPUTS="$(wildcard constraints/prf_slice_1ghz/*.sdc)" \
    TOP_FLOW_INPUTS="$(wildcard constraints/prf_top_1ghz/*.sdc)"

g1_make = $(MAKE) --no-print-directory $(1) $(G1_VARS)

G1_STAGES := floorplan-slice place-slice cts-slice route-slice finish-slice views-slice chains-slice \
    floorplan-top place-top cts-top route-top eco-top finish-top gds-top check-floorplan check-floorplan-top

.PHONY: $(addprefix g1-,$(G1_STAGES)) g1-layout
$(addprefix g1-,$(filter %-slice check-floorplan,$(G1_STAGES))): g1-synth-slice
	$(call g1_make,$(@:g1-%=%))

$(addprefix g1-,$(filter %-top,$(G1_STAGES))): g1-synth
	$(call g1_make,$(@:g1-%=%))

g1-layout: g1-synth
	$(call g1_make,finish-slice views-slice chains-slice finish-top gds-top)

# Sign-off of the grade: the slice first, since the top's check of its levels reads the
# slice's run
.PHONY: g1-signoff g1-signoff-slice g1-signoff-top g1-early-slice g1-early-top g1-bench
g1-signoff-slice: g1-synth-slice $(SRAM_POWER_VIEWS)
	$(call g1_make,finish-slice views-slice chains-slice)
	signoff run $(G1_SLICE_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-slice-1ghz.txt

g1-signoff-top: g1-synth $(SRAM_POWER_VIEWS)
	$(call g1_make,finish-top gds-top)
	signoff run $(G1_TOP_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-top-1ghz.txt

# Early checks: constraints and taps on the placed slice, constraints on the synthesized top
g1-early-slice: g1-place-slice $(SRAM_POWER_VIEWS)
	signoff run $(G1_SLICE_CONFIG) --early $(G1_SLICE_PNR)/2_place.def --out $(SIGNOFF_OUT)/prf_slice_1ghz-early

g1-early-top: g1-synth-top $(SRAM_POWER_VIEWS)
	signoff run $(G1_TOP_CONFIG) --early $(G1_TOP_NETLIST) --out $(SIGNOFF_OUT)/prf_top_1ghz-early

# Sign-off's design and bench checks of both levels on the grade's sources
g1-bench: g1-src $(SRAM_POWER_VIEWS)
	for config in $(G1_SLICE_CONFIG) $(G1_TOP_CONFIG); do \
	  signoff run $$config --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml)-bench; \
	done

# Worst setup slack at SS by class of path (scripts/path_classes.tcl), in the functional
# and capture modes, for each level and for the flat design: CLASS_VIEWS=placed reads the
# placed levels with estimated wires (the flat design from the own checks' stand-in views),
# final the routed ones
CLASS_VIEWS ?= final
G1_CLASSES := $(G1)/classes/$(CLASS_VIEWS)
ifeq ($(CLASS_VIEWS),placed)
G1_PLACED_VIEWS := $(G1_CLASSES)/views
G1_CLASS_SLICE = DB=$(G1_SLICE_PNR)/2_place.odb SPEF= PROPAGATED=0
G1_CLASS_TOP = DB=$(G1_TOP_PNR)/2_place.odb SPEF= PROPAGATED=0
G1_CLASS_FLAT = SLICE_NETLIST=$(G1_PLACED_VIEWS)/prf_slice.v SLICE_SPEF=$(G1_PLACED_VIEWS)/prf_slice.spef \
    TOP_NETLIST=$(G1_PLACED_VIEWS)/prf_top.v TOP_SPEF=$(G1_PLACED_VIEWS)/prf_top.spef PROPAGATED=0
else
G1_CLASS_SLICE = DB=$(G1_SLICE_PNR)/5_final.odb SPEF=$(G1_SLICE_FINAL)/prf_slice.spef PROPAGATED=1
G1_CLASS_TOP = DB=$(G1_TOP_PNR)/6_final.odb SPEF=$(G1_TOP_FINAL)/prf_top.spef PROPAGATED=1
G1_CLASS_FLAT = SLICE_NETLIST=$(G1_SLICE_FINAL)/prf_slice.v SLICE_SPEF=$(G1_SLICE_FINAL)/prf_slice.spef \
    TOP_NETLIST=$(G1_TOP_FINAL)/prf_top.v TOP_SPEF=$(G1_TOP_FINAL)/prf_top.spef PROPAGATED=1
endif
class_session = PLATFORM_DIR=$(KIT_DIR) RESULTS_DIR=$(G1_CLASSES) VIEW=$(1) MODE=$(2) SDC=$(3) \
    RESULT=$(G1_CLASSES)/$(1)_$(2).txt $(4) $(PNR) -threads $(THREADS) -exit scripts/path_classes.tcl \
    > $(G1_CLASSES)/$(1)_$(2).log 2>&1 || { tail -20 $(G1_CLASSES)/$(1)_$(2).log; exit 1; }

.PHONY: g1-path-classes
g1-path-classes:
	mkdir -p $(G1_CLASSES)
ifeq ($(CLASS_VIEWS),placed)
	mkdir -p $(G1_PLACED_VIEWS)
	PLATFORM_DIR=$(KIT_DIR) PLACED_DB=$(G1_SLICE_PNR)/2_place.odb VARS=flow/prf_slice_1ghz.vars.tcl OUT_DIR=$(G1_PLACED_VIEWS) \
	  $(PNR) -threads $(THREADS) -exit scripts/placed_views.tcl > $(G1_PLACED_VIEWS)/slice.log 2>&1
	PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(G1_SLICE_VIEWS) PLACED_DB=$(G1_TOP_PNR)/2_place.odb VARS=flow/prf_top_1ghz.vars.tcl \
	  OUT_DIR=$(G1_PLACED_VIEWS) $(PNR) -threads $(THREADS) -exit scripts/placed_views.tcl > $(G1_PLACED_VIEWS)/top.log 2>&1
endif
	for mode in func capture; do \
	  $(call class_session,slice,$$mode,constraints/prf_slice_1ghz/$$mode.sdc,\
	    SETTINGS=flow/prf_slice_1ghz.vars.tcl $(G1_CLASS_SLICE)); \
	  $(call class_session,top,$$mode,constraints/prf_top_1ghz/$$mode.sdc,\
	    SETTINGS=flow/prf_top_1ghz.vars.tcl SLICE_VIEWS=$(G1_SLICE_VIEWS) $(G1_CLASS_TOP)); \
	  $(call class_session,flat,$$mode,constraints/prf_top_1ghz/$$mode.sdc,\
	    SRAM_LEFS="$(SRAM_LEF_SLICE) $(SRAM_LEF_TOP)" SRAM_LIBS="$(SRAM_LIB_SLICE) $(SRAM_LIB_TOP)" $(G1_CLASS_FLAT)); \
	done
	cat $(G1_CLASSES)/{slice,top,flat}_{func,capture}.txt | sort -t'|' -k1,1 -k4,4g | tee $(G1_CLASSES)/classes.txt

# Equivalence of the grade's placed slice (scan flops in, scan_en held) with its RTL
.PHONY: g1-equiv-slice-placed
g1-equiv-slice-placed: g1-place-slice
	$(call prove,prf_slice,$(G1_SLICE_PNR)/2_place.v,$(G1_SYNTH)/prf_slice/stages,$(G1)/equiv/prf_slice,$(G1_RTL_FILES),$(SRAM_LIB_SLICE),held,)

# CI: the grade's design and bench checks with the lock, its slice through global
# placement with the equivalence, early, floorplan and spare checks, and the spare
# check's bad inputs. The bench runs follow the ECO's mutant runs, as those follow the
# release's (Makefile).
.PHONY: ci-g1-bench ci-g1-flow
ci-g1-bench: ci-bench-eco1 g1-src $(SRAM_POWER_VIEWS)
	for config in $(G1_SLICE_CONFIG) $(G1_TOP_CONFIG); do \
	  signoff run $$config --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/$$(basename $$config .toml)-ci; \
	done

ci-g1-flow: g1-place-slice
	$(MAKE) --no-print-directory g1-equiv-slice-placed
	$(MAKE) --no-print-directory g1-early-slice
	$(MAKE) --no-print-directory g1-check-floorplan
	$(MAKE) --no-print-directory g1-spare-cases

# The grades side by side: sign-off figures, own checks and Vt shares of release 1.2 (the
# slice and ECO 1's top) and of the 1.0 GHz grade, once both are signed off and checked
.PHONY: grade-comparison
grade-comparison:
	mkdir -p $(G1)
	python3 scripts/compare_grades.py \
	  --base-name 1.2 --base-slice-report $(BUILD)/signoff/prf_slice/report.json \
	  --base-top-report $(BUILD)/signoff/prf_top_eco1/report.json --base-slice-def $(SLICE_FINAL)/prf_slice.def \
	  --base-top-def $(ECO1_FINAL)/prf_top.def --base-checks $(BUILD)/checks-eco1 \
	  --grade-name 1ghz --grade-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --grade-top-report $(BUILD)/signoff/prf_top_1ghz/report.json --grade-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --grade-top-def $(G1_TOP_FINAL)/prf_top.def --grade-checks $(G1)/checks | tee $(G1)/comparison.txt

# Release 2.0's grade, which has no spare cells, against the grade's base with them, once
# both are signed off and checked. BASE_BUILD is the build folder of a checkout of tag v2.0
# after its make g1-signoff-slice g1-signoff-top g1-own-checks.
BASE_BUILD ?=

.PHONY: spare-comparison
spare-comparison:
	@test -n "$(BASE_BUILD)" || { echo "BASE_BUILD names no build of release 2.0's grade"; exit 1; }
	mkdir -p $(G1)
	python3 scripts/compare_grades.py \
	  --base-name 2.0 --base-slice-report $(BASE_BUILD)/signoff/prf_slice_1ghz/report.json \
	  --base-top-report $(BASE_BUILD)/signoff/prf_top_1ghz/report.json \
	  --base-slice-def $(BASE_BUILD)/1ghz/prf_slice/final/prf_slice.def \
	  --base-top-def $(BASE_BUILD)/1ghz/prf_top/final/prf_top.def --base-checks $(BASE_BUILD)/1ghz/checks \
	  --grade-name 2.1 --grade-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --grade-top-report $(BUILD)/signoff/prf_top_1ghz/report.json --grade-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --grade-top-def $(G1_TOP_FINAL)/prf_top.def --grade-checks $(G1)/checks | tee $(G1)/spare-comparison.txt
