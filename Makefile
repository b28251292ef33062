# Svir-PRF build: synthesis, layout, views and sign-off of prf_slice and prf_top.
# Tool commands come from tools/tools.mk; stage recipes from mk/*.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 8

# Content stamps: $(call content,NAME,FILES) names build/stamps/NAME.sha, which is rewritten
# only when the names or the content of FILES change. A stage that lists the stamp in place
# of its source files is redone for a change of content, never for a change of dates.
content = $(shell mkdir -p $(BUILD)/stamps; \
    new=$$( { echo $(2); cat $(2); } | sha256sum | cut -d' ' -f1 ); \
    [ "$$(cat $(BUILD)/stamps/$(1).sha 2>/dev/null)" = "$$new" ] || echo $$new > $(BUILD)/stamps/$(1).sha; \
    echo $(BUILD)/stamps/$(1).sha)

include tools/tools.mk
-include mk/synth.mk
-include mk/pnr.mk
-include mk/tb.mk
-include mk/model.mk
-include mk/checks.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/eco_tb.mk
-include mk/grade.mk
-include mk/grade_handoff.mk
-include mk/grade_checks.mk
-include mk/spare_checks.mk
-include mk/eco2.mk
-include mk/eco2_tb.mk
-include mk/eco2_route.mk
-include mk/eco2_cone.mk
-include mk/base2.mk
-include mk/hold_classes.mk
-include mk/sbase2.mk
-include mk/base3.mk
-include mk/power_breakdown.mk
-include mk/held_stages_proof.mk

LEVELS := prf_slice prf_top
SIGNOFF_OUT := $(BUILD)/signoff-runs

.PHONY: help ci lock bench early signoff check-floorplan

help:
	@echo "make ci          what CI runs: lock, design and bench checks, slice flow to global placement, equivalence, early sign-off"
	@echo "make bench       sign-off's design and bench checks at both levels"
	@echo "make signoff     the 850 MHz top with ECO 1 and the 1.0 GHz grade's bases from a clean checkout to GDS, their sign-off, hand-off views and own checks"
	@echo "make handoff     the top's hand-off views in build/handoff, each read back once"
	@echo "make eco1-gds    the 850 MHz top with ECO 1 applied (mk/eco.mk)"
	@echo "make g1-layout   the 1.0 GHz grade's slice and first top to GDS in build/1ghz (mk/grade.mk)"
	@echo "make b2-layout   the grade's second top base on that slice in build/base2 (mk/base2.mk); b2-signoff, handoff-b2, own-checks-b2"
	@echo "make s2-layout   the grade's second slice base to GDS in build/sbase2 (mk/sbase2.mk); s2-signoff, s2-proof"
	@echo "make b3-layout   the grade's third top base on it in build/base3 (mk/base3.mk); b3-signoff, handoff-b3, own-checks-b3"
	@echo "make power-breakdown-slice  power by group and unit (mk/power_breakdown.mk); s2-power-breakdown, b3-power-breakdown"
	@echo "make model       protocol models (outside CI)"

lock:
	signoff lock

# Design and bench checks at each level, each in an output folder of its own
bench: $(SRAM_POWER_VIEWS)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/$$level-bench; \
	done

BENCH_CHECKS ?= lock,design,bench

# SRAM views for sign-off's power: the kit's timing, the specification's power estimate
KIT_VIEWS := $(BUILD)/kit_views
SRAM_POWER_VIEWS := $(KIT_VIEWS)/fakeregfile_64x64.lib $(KIT_VIEWS)/fakeregfile_128x64.lib
.PHONY: sram-views
sram-views: $(SRAM_POWER_VIEWS)
$(KIT_VIEWS)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/sram_power_view.py
	mkdir -p $(KIT_VIEWS)
	python3 scripts/sram_power_view.py $< $@

# The README's layout picture (committed as runs/img/prf_top.png)
.PHONY: picture-top
picture-top: $(TOP_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/prf_top.full.png RESOLUTION=0.5 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl > $(BUILD)/pictures/prf_top.log 2>&1
	convert $(BUILD)/pictures/prf_top.full.png -resize 300x -colors 64 PNG8:runs/img/prf_top.png

# Pictures of the run records: the slice's layout and the top's congestion at placement
.PHONY: picture-slice-layout picture-top-congestion
picture-slice-layout: $(SLICE_FINAL)/prf_slice.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/prf_slice.full.png RESOLUTION=0.15 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_SLICE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl > $(BUILD)/pictures/prf_slice.log 2>&1
	convert $(BUILD)/pictures/prf_slice.full.png -resize 480x -colors 64 PNG8:runs/img/prf_slice-layout.png

picture-top-congestion: $(TOP_PNR)/2_place.odb
	mkdir -p $(BUILD)/pictures
	DEF=$(TOP_PNR)/2_place.def VARS=flow/prf_top.vars.tcl PNG=$(BUILD)/pictures/prf_top-congestion.full.png \
	  RESOLUTION=0.5 PLATFORM_DIR=$(KIT_DIR) SLICE_VIEWS=$(SLICE_VIEWS) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/congestion_picture.tcl > $(BUILD)/pictures/prf_top-congestion.log 2>&1
	convert $(BUILD)/pictures/prf_top-congestion.full.png -resize 300x -colors 64 PNG8:runs/img/prf_top-congestion.png

# Placed instances of both levels and of the whole block, fill left out, for the
# release's top, for its ECO and for the 1.0 GHz grade
.PHONY: instance-counts
instance-counts: $(SLICE_FINAL)/prf_slice.def $(TOP_FINAL)/prf_top.def
	python3 scripts/count_instances.py --block $(SLICE_FINAL)/prf_slice.def --top $(TOP_FINAL)/prf_top.def
	[ ! -f $(ECO1_FINAL)/prf_top.def ] || \
	  python3 scripts/count_instances.py --block $(SLICE_FINAL)/prf_slice.def --top $(ECO1_FINAL)/prf_top.def
	[ ! -f $(G1_TOP_FINAL)/prf_top.def ] || \
	  python3 scripts/count_instances.py --block $(G1_SLICE_FINAL)/prf_slice.def --top $(G1_TOP_FINAL)/prf_top.def
	[ ! -f $(B2_TOP_FINAL)/prf_top.def ] || \
	  python3 scripts/count_instances.py --block $(G1_SLICE_FINAL)/prf_slice.def --top $(B2_TOP_FINAL)/prf_top.def

# Early sign-off: constraints and taps on the placed slice, constraints on the synthesized top
.PHONY: early-slice early-top
early-slice: $(SLICE_PNR)/2_place.odb $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_slice.toml --early $(SLICE_PNR)/2_place.def --out $(SIGNOFF_OUT)/prf_slice-early

early-top: $(TOP_SYNTH)/prf_top.v $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_top.toml --early $(TOP_SYNTH)/prf_top.v --out $(SIGNOFF_OUT)/prf_top-early

# Equivalence of the placed slice (scan flops in, scan_en held) with the RTL
.PHONY: equiv-slice-placed
equiv-slice-placed: $(SLICE_PNR)/2_place.odb
	$(MAKE) equiv-slice SLICE_PROVE_NETLIST=$(SLICE_PNR)/2_place.v SLICE_PROVE_SCAN=held

# The whole sign-off of every level from its sources: the slice first, since the top's
# check of its levels reads the slice's run, then the project's own checks
.PHONY: signoff signoff-slice signoff-top layout
layout: finish-slice views-slice finish-top gds-top

# The release bars apply, so an open item fails. A run that writes its figures to
# runs/signoff.csv can't be a release run: SIGNOFF_FLAGS=--record SIGNOFF_BARS= makes one.
SIGNOFF_BARS ?= --release
SIGNOFF_FLAGS ?=
signoff-slice: finish-slice views-slice chains-slice $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_slice.toml $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-slice.txt

signoff-top: finish-top gds-top $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_top.toml $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-top.txt

# Every part runs whatever an earlier one gave; the target fails if any of them failed.
# Release 1.2's function at 850 MHz: the top is laid out and signed off, then ECO 1 on it
# (mk/eco.mk), from whose database the hand-off views and the own checks come. Then the
# 1.0 GHz grade's slice (mk/grade.mk), the grade's second top base on it (mk/base2.mk),
# with the hold-by-class check's bad input, and last the grade's second
# slice base and third top base (mk/sbase2.mk, mk/base3.mk) with the held stages' proof.
# The views follow each top's run, since their comparison reads its report, and every
# final DEF is compared with the release record's checksums at the end.
signoff:
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) signoff-eco1 || status=1; \
	$(MAKE) handoff-eco1 || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
	$(MAKE) g1-signoff-slice || status=1; \
	$(MAKE) b2-signoff || status=1; \
	$(MAKE) handoff-b2 || status=1; \
	$(MAKE) b2-lef-compare || status=1; \
	$(MAKE) own-checks-b2 || status=1; \
	$(MAKE) hold-classes-case || status=1; \
	$(MAKE) s2-signoff || status=1; \
	$(MAKE) b3-signoff || status=1; \
	$(MAKE) handoff-b3 || status=1; \
	$(MAKE) b3-lef-compare || status=1; \
	$(MAKE) own-checks-b3 || status=1; \
	$(MAKE) s2-proof s2-proof-case || status=1; \
	$(MAKE) check-release-defs || status=1; \
	grep -h '^SIGNOFF' $(BUILD)/signoff-slice.txt $(BUILD)/signoff-top.txt $(BUILD)/signoff-eco1.txt \
	  $(BUILD)/signoff-slice-1ghz.txt $(BUILD)/signoff-base2.txt $(BUILD)/signoff-slice-base2.txt \
	  $(BUILD)/signoff-base3.txt || status=1; \
	exit $$status

# Every final DEF against the checksums of the release record
RELEASE_DEFS := runs/release-3.2-defs.sha256
.PHONY: check-release-defs check-release-defs-case
check-release-defs:
	sha256sum --check --strict $(RELEASE_DEFS)

# The same comparison must fail on a list with one digit of the slice's checksum changed
check-release-defs-case:
	mkdir -p $(BUILD)/cases
	sed '1s/^e/f/' $(RELEASE_DEFS) > $(BUILD)/cases/release-defs.sha256
	! cmp -s $(RELEASE_DEFS) $(BUILD)/cases/release-defs.sha256
	! sha256sum --check --strict $(BUILD)/cases/release-defs.sha256
	echo "release DEF comparison: failed on the changed checksum"

# CI: the bench checks with coverage (and mutants over all modules at the top), the slice's flow through
# global placement with its equivalence, early and floorplan checks, the top's early
# check, the same for the ECO's patched sources, and the speed grade's bench checks and
# slice flow (mk/grade.mk), side by side (.ci/run calls this with make -j)
.PHONY: ci ci-bench-top ci-bench-slice ci-flow
MUTANT_THREADS ?= 8
ci-bench-top: $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_top.toml --only lock,design,bench,mutants,coverage -j $(MUTANT_THREADS) --out $(SIGNOFF_OUT)/prf_top-ci

ci-bench-slice: $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_slice.toml --only lock,design,bench,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/prf_slice-ci

ci-flow: place-slice
	$(MAKE) equiv-slice-placed
	$(MAKE) early-slice
	$(MAKE) check-floorplan

# The ECO's patched RTL and bench: sign-off's bench, coverage and mutants, the replay count
# on the patched and on the release RTL, and the early check of its synthesized netlist
.PHONY: ci-bench-eco1 early-eco1
# It follows the top's run, since two mutant runs side by side overload the machine: one
# such CI run saw the sign-off command fail to start a bench script ("Text file busy").
ci-bench-eco1: ci-bench-top eco1-src $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_top_eco1.toml --only lock,design,bench,mutants,coverage -j $(MUTANT_THREADS) \
	  --out $(SIGNOFF_OUT)/prf_top_eco1-ci

early-eco1: eco1-synth $(SRAM_POWER_VIEWS)
	signoff run signoff/prf_top_eco1.toml --early $(ECO1_SYNTH)/prf_top.v --out $(SIGNOFF_OUT)/prf_top_eco1-early

ci: ci-bench-top ci-bench-slice ci-flow early-top tb-faults ci-bench-eco1 early-eco1 eco1-tb eco1-tb-base \
    ci-g1-bench ci-g1-flow ci-bench-b2 eco2-tb-base b2-early s2-early s2-proof s2-proof-case

# The place of ECO 1 in the top, its new cells highlighted (committed as runs/img/eco1-cells.png)
.PHONY: picture-eco1
picture-eco1: $(ECO1_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/eco1-cells.full.png RESOLUTION=0.01 PATTERN='eco1_*' \
	  CELLS='u_status.refuse_q$$_SDFF_PP0_' MARGIN=4 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/eco1-cells.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/eco1-cells.log; exit 1; }
	grep '^picture' $(BUILD)/pictures/eco1-cells.log
	convert $(BUILD)/pictures/eco1-cells.full.png -resize 480x -colors 64 PNG8:runs/img/eco1-cells.png

# The spare clusters of the 1.0 GHz grade over its final slice and top, side by side
# (committed as runs/img/spares.png)
.PHONY: picture-spares
picture-spares: $(G1_SLICE_FINAL)/prf_slice.def $(G1_TOP_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$(G1_SLICE_FINAL)/prf_slice.def PNG=$(BUILD)/pictures/spares-slice.full.png RESOLUTION=0.1 PATTERN='spare_*' \
	  CELLS= MARGIN=3 PLATFORM_DIR=$(KIT_DIR) EXTRA_LEFS="$(SRAM_LEF_SLICE)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/spares-slice.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/spares-slice.log; exit 1; }
	DEF=$(G1_TOP_FINAL)/prf_top.def PNG=$(BUILD)/pictures/spares-top.full.png RESOLUTION=0.2 PATTERN='spare_*' \
	  CELLS= MARGIN=3 PLATFORM_DIR=$(KIT_DIR) EXTRA_LEFS="$(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/spares-top.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/spares-top.log; exit 1; }
	grep -h '^picture' $(BUILD)/pictures/spares-slice.log $(BUILD)/pictures/spares-top.log
	convert $(BUILD)/pictures/spares-slice.full.png -resize 560x $(BUILD)/pictures/spares-slice.png
	convert $(BUILD)/pictures/spares-top.full.png -resize x640 $(BUILD)/pictures/spares-top.png
	convert $(BUILD)/pictures/spares-top.png -size 12x1 xc:white $(BUILD)/pictures/spares-slice.png \
	  -background white -gravity north +append -colors 64 PNG8:runs/img/spares.png
