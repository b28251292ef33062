# The 1.0 GHz grade's second top base (prf_top_1ghz_base2): release 2.2's function (the
# release's RTL with ECO 1's and ECO 2's patches, ECO 2's copy of the sources and its
# synthesized netlist) on a placement, clock tree, routing and chains of its own, in
# release 1.2's outline and pins, with release 2.1's slice as released. Its tree gives the
# slices' registers the top's mean clock arrival (flow/prf_top_1ghz_base2.vars.tcl).
# Release 2.1's grade and ECO 2 on it keep their own folders, settings and rules.

B2 ?= $(BUILD)/base2
B2_TOP_PNR := $(B2)/prf_top/pnr
B2_TOP_FINAL := $(B2)/prf_top/final
B2_TREE_VIEWS := $(B2)/prf_top/tree_views
B2_TOP_SETTINGS := flow/prf_top_1ghz_base2.vars.tcl
B2_TOP_CONFIG := signoff/prf_top_1ghz_base2.toml
B2_NETLIST := $(E2_NETLIST)
B2_SRC := $(E2_SRC)

# The slice's register means behind its clk pin at the transitions of its models' clock
# tree tables, on the routed slice at SS and FF, and the tree builder's copies of the
# models with those means as the insertion
B2_SLICE_MEANS := $(B2_TREE_VIEWS)/means_slow.txt $(B2_TREE_VIEWS)/means_fast.txt
b2_means = PLATFORM_DIR=$(KIT_DIR) CORNER=$(1) SLEWS="$$(python3 scripts/tree_views.py --lib $(G1_SLICE_VIEWS)/prf_slice_$(1).lib --corner $(1) --print-index)" \
    SRAM_LEFS="$(SRAM_LEF_SLICE)" SRAM_LIBS="$(SRAM_LIB_SLICE)" SLICE_NETLIST=$(G1_SLICE_FINAL)/prf_slice.v \
    SLICE_SPEF=$(G1_SLICE_FINAL)/prf_slice.spef SDC=$(G1_SLICE_VIEWS)/sdc/func.sdc SRAM_PATTERN='fakeregfile_*' \
    RESULT=$(B2_TREE_VIEWS)/means_$(1).txt $(PNR) -threads $(THREADS) -exit scripts/slice_clock_means.tcl \
    > $(B2_TREE_VIEWS)/means_$(1).log 2>&1 || { tail -20 $(B2_TREE_VIEWS)/means_$(1).log; exit 1; }

# The tree builder keeps a sink anywhere within its skew limit and adds buffers in whole
# levels, and with the register mean alone two slices came out a level late (+14.6 and
# +9.8 ps at FF). The trim can only delay a slice without a long new wire (taking a late
# slice's gate up the tree left a 144 um clock wire, whose extraction read 7.6 ps apart in
# sign-off and the flow, run record Clock alignment 2), so the copies take the slice about
# one buffer level slower than its mean, and every slice comes out of the tree early. With
# the tie orders' clock gate in the top one level (20 and 12 ps) left slice 0 6.7 ps late at
# FF after the tree and 4.7 ps late on the final layout, so the copies take the slice 6 ps
# slower again. Two levels (32 and 24 ps) aligned the slices as well, but that layout's
# routing left a DRC marker (run record Tie orders per bank).
B2_TREE_BIAS_SS := 26
B2_TREE_BIAS_FF := 18

.PHONY: b2-tree-views
b2-tree-views: $(B2_TREE_VIEWS)/prf_slice_slow.lib

$(B2_TREE_VIEWS)/prf_slice_slow.lib $(B2_TREE_VIEWS)/prf_slice_fast.lib $(B2_SLICE_MEANS) &: \
    $(G1_SLICE_FINAL)/prf_slice.def $(G1_SLICE_VIEWS)/prf_slice.lef scripts/slice_clock_means.tcl scripts/tree_views.py \
    $(call content,b2-tree-bias,mk/base2.mk)
	mkdir -p $(B2_TREE_VIEWS)
	for corner in slow fast; do \
	  $(call b2_means,$$corner); \
	  python3 scripts/tree_views.py --lib $(G1_SLICE_VIEWS)/prf_slice_$$corner.lib --corner $$corner \
	    --means $(B2_TREE_VIEWS)/means_$$corner.txt --bias-ps $$( [ $$corner = slow ] && echo $(B2_TREE_BIAS_SS) || echo $(B2_TREE_BIAS_FF) ) \
	    --out $(B2_TREE_VIEWS)/prf_slice_$$corner.lib || exit 1; \
	done

# Layout: the release's top stage rules (mk/pnr.mk) in a make of their own, with the base's
# folders, netlist and settings and the grade's slice, constraints and views
B2_VARS = BUILD=$(B2) SLICE_PNR=$(G1_SLICE_PNR) SLICE_FINAL=$(G1_SLICE_FINAL) SLICE_VIEWS=$(G1_SLICE_VIEWS) \
    SLICE_NETLIST=$(G1_SLICE_NETLIST) SLICE_SDC=$(G1_SLICE_SDC) SLICE_SETTINGS=$(G1_SLICE_SETTINGS) \
    SLICE_FLOW_INPUTS="$(wildcard constraints/prf_slice_1ghz/*.sdc)" \
    TOP_PNR=$(B2_TOP_PNR) TOP_FINAL=$(B2_TOP_FINAL) TOP_NETLIST=$(B2_NETLIST) \
    TOP_SDC=$(G1_TOP_SDC) TOP_SHIFT_SDC=constraints/prf_top_1ghz/shift.sdc \
    TOP_SIGNOFF_CONFIG=$(B2_TOP_CONFIG) TOP_SETTINGS=$(B2_TOP_SETTINGS) \
    TOP_FLOW_INPUTS="$(wildcard constraints/prf_top_1ghz/*.sdc) flow/prf_top_1ghz.vars.tcl flow/spare.vars.tcl \
      flow/slice_clock_align.tcl flow/vt_recovery.tcl $(B2_TREE_VIEWS)/prf_slice_slow.lib $(B2_TREE_VIEWS)/prf_slice_fast.lib $(B2_SLICE_MEANS)"

b2_make = $(MAKE) --no-print-directory $(1) $(B2_VARS)

B2_STAGES := floorplan-top place-top cts-top route-top eco-top finish-top gds-top check-floorplan-top

.PHONY: $(addprefix b2-,$(B2_STAGES)) b2-layout
$(addprefix b2-,$(B2_STAGES)): g1-layout eco2-synth b2-tree-views
	$(call b2_make,$(@:b2-%=%))

b2-layout: g1-layout eco2-synth b2-tree-views
	$(call b2_make,finish-top gds-top)

# Sign-off, with the grade's slice as released, whose run the top's check of its levels reads
.PHONY: b2-signoff b2-early
b2-signoff: b2-layout eco1-gds $(SRAM_POWER_VIEWS)
	signoff run $(B2_TOP_CONFIG) $(SIGNOFF_BARS) -j $(THREADS) $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff-base2.txt

# Sign-off's design, bench and coverage checks on ECO 2's patched sources, in CI after ECO 1's
# mutant run, so that the two sign-off runs don't overload the machine
.PHONY: ci-bench-b2
ci-bench-b2: ci-bench-eco1 eco2-src $(SRAM_POWER_VIEWS)
	signoff run $(B2_TOP_CONFIG) --only lock,design,bench,coverage -j $(THREADS) \
	  --out $(SIGNOFF_OUT)/prf_top_1ghz_base2-ci

# Early check: the base's constraints on ECO 2's synthesized netlist
b2-early: eco2-synth $(SRAM_POWER_VIEWS)
	signoff run $(B2_TOP_CONFIG) --early $(B2_NETLIST) --out $(SIGNOFF_OUT)/prf_top_1ghz_base2-early

# Clock insertion with the group means on the base's final layout; the alignment's limits
# (4 ps at FF, 10 ps at SS) make a miss fail
B2_HANDOFF := $(B2)/handoff
B2_VIEW_VARS = TOP_DB=$(B2_TOP_PNR)/6_final.odb HANDOFF_TOP_FINAL=$(B2_TOP_FINAL) HANDOFF=$(B2_HANDOFF) \
    HANDOFF_WORK=$(B2_HANDOFF)/work CHECK_TOP_DB=$(B2_TOP_PNR)/6_final.odb CHECK_TOP_NETLIST=$(B2_TOP_FINAL)/prf_top.v \
    CHECK_TOP_SPEF=$(B2_TOP_FINAL)/prf_top.spef CHECK_TOP_LAYOUT=$(B2_TOP_FINAL)/prf_top.def
b2_handoff_make = $(MAKE) --no-print-directory $(1) $(G1_HANDOFF_VARS) $(B2_VARS) $(B2_VIEW_VARS) \
    HANDOFF_COMMITTED=handoff/base2 COMPARED_PORTS="$(B2_COMPARED_PORTS)"

# Sign-off lists a port's hold only among its worst paths. On the base it lists
# axi_awaddr[3] and axi_wdata[1] with their worst at every corner, so the list is the
# release's.
B2_COMPARED_PORTS = $(COMPARED_PORTS)

.PHONY: b2-clock-insertion
b2-clock-insertion: b2-layout
	status=0; \
	for corner in fast slow; do \
	  limit=$$( [ $$corner = fast ] && echo 4 || echo 10 ); \
	  ALIGN_LIMIT_PS=$$limit $(call b2_handoff_make,clock-insertion INSERTION_CORNERS=$$corner) || status=1; \
	done; \
	exit $$status

# Own checks on the base's views, with the recovery targets as their limits: hold buffers at
# most 4.9% of the top's cell area and SLVT at most 0.5% of its cells (release 2.1: 7.15%
# and 3.10%), flat setup at SS no more than 10 ps under release 2.1's grade (func 77.3,
# shift 118.8 ps) and capture at least its 21.9 ps (21.896 ps, slice 3's BIST compare,
# which lies inside the slice as released), flat hold at FF at least 5 ps. The slice's
# limits stay the grade's: its views are release 2.1's.
B2_CHECKS := $(B2)/checks
B2_FLAT_SETUP_FLOORS := func:67.3 capture:21.896 shift:108.8
B2_CHECK_VARS = $(G1_CHECK_VARS) $(B2_VIEW_VARS) CHECKS=$(B2_CHECKS) TOP_PNR=$(B2_TOP_PNR) TOP_FINAL=$(B2_TOP_FINAL) \
    TOP_SETTINGS=$(B2_TOP_SETTINGS) CHECK_TOP_VARS=$(B2_TOP_SETTINGS) \
    CHECK_RTL_FILES="$(patsubst rtl/%,$(B2_SRC)/rtl/%,$(CHECK_RTL_FILES))" X_ID_VALUE=50524602 \
    FLAT_SETUP_FLOORS="$(B2_FLAT_SETUP_FLOORS)"
B2_OWN_CHECKS = $(filter-out check-hold-buffers check-slvt,$(subst check-faults,eco2-check-faults,$(OWN_CHECKS))) \
    b2-check-hold-buffers b2-check-slvt b2-check-floorplan b2-check-spares b2-clock-insertion b2-hold-classes

.PHONY: own-checks-b2 b2-check-hold-buffers b2-check-slvt b2-check-floorplan b2-check-spares
own-checks-b2: eco2-src
	$(MAKE) --no-print-directory own-checks $(B2_CHECK_VARS) OWN_CHECKS="$(B2_OWN_CHECKS)"

# The top's limits apply to the top alone; the slice is checked at the grade's
b2-check-hold-buffers:
	$(MAKE) --no-print-directory check-hold-buffers $(B2_CHECK_VARS) TOP_HOLD_LIMIT_PERCENT=4.9

b2-check-slvt:
	$(MAKE) --no-print-directory check-slvt $(B2_CHECK_VARS) TOP_SLVT_LIMIT_PERCENT=0.5

b2-check-floorplan: TOP_SETTINGS := $(B2_TOP_SETTINGS)
b2-check-floorplan: SLICE_VIEWS := $(G1_SLICE_VIEWS)
b2-check-floorplan:
	$(call check_floorplan,prf_top,$(B2_TOP_PNR)/2_place.def)
	$(call check_floorplan,prf_top,$(B2_TOP_FINAL)/prf_top.def)

# The spare check on the base, where no spare is used
b2-check-spares:
	mkdir -p $(B2_CHECKS)/spares
	$(call spare_run,top,$(B2_TOP_FINAL)/prf_top.def,$(B2_TOP_PNR)/1_floorplan.def,$(B2_CHECKS)/spares/prf_top.log)
	grep -E '^(pass|FAIL|note)' $(B2_CHECKS)/spares/prf_top.log

# Hand-off views of the base, read back, then the Liberty against its sign-off, which
# follows it; the chain definitions are the base's own (handoff/base2)
.PHONY: handoff-b2 b2-lef-compare
handoff-b2: b2-layout
	status=0; \
	$(call b2_handoff_make,handoff) || status=1; \
	$(call b2_handoff_make,handoff-compare SIGNOFF_REPORT=$(BUILD)/signoff/prf_top_1ghz_base2/report.json) || status=1; \
	exit $$status

# The base's LEF abstract against release 1.2's
b2-lef-compare: b2-layout eco1-gds
	$(MAKE) --no-print-directory $(G1_RELEASE_LEF) $(ECO1_VIEW_VARS)
	$(call b2_handoff_make,$(B2_HANDOFF)/prf_top.lef)
	mkdir -p $(B2)/lef_compare
	python3 scripts/lef_compare.py $(G1_RELEASE_LEF) $(B2_HANDOFF)/prf_top.lef --out $(B2)/lef_compare/prf_top.result

# Reports beside release 2.1's grade: its clock insertion with the group means, and its
# hold by class, which must fail there on the core clock's classes (the slices' registers
# 16 ps ahead of the top's at FF), as the base must pass; and the hold check's bad input
.PHONY: b2-reports g1-hold-classes-report
b2-reports: g1-hold-classes-report hold-classes-case
	$(MAKE) --no-print-directory g1-clock-insertion

g1-hold-classes-report:
	if $(MAKE) --no-print-directory g1-hold-classes; then \
	  echo "hold by class passed on release 2.1's grade, whose flat timing reads the ports 13 ps worse"; exit 1; \
	fi
	grep -E '^FAIL (requests|results|mask_requests|mask_results|rst_n|clk_axi_en):' $(HOLD_CLASSES)/g1/table.txt
	! grep -q '^FAIL axi_inputs:' $(HOLD_CLASSES)/g1/table.txt
	echo "hold by class: release 2.1's grade fails on its core clock classes, as expected"

# Pictures of the base (committed as runs/img/base2.png) and of its clock tree, the tree's
# cells selected and its nets highlighted (runs/img/base2-clock.png)
.PHONY: picture-b2 picture-b2-clock
picture-b2: $(B2_TOP_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	DEF=$< PNG=$(BUILD)/pictures/base2.full.png RESOLUTION=0.5 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_picture.tcl > $(BUILD)/pictures/base2.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/base2.log; exit 1; }
	convert $(BUILD)/pictures/base2.full.png -resize 300x -colors 64 PNG8:runs/img/base2.png

picture-b2-clock: $(B2_TOP_FINAL)/prf_top.def
	mkdir -p $(BUILD)/pictures
	awk '/^NETS /{on=1} /^END NETS/{on=0} on && /^ *- /{name=$$2} on && /USE CLOCK/{print name}' $< \
	  > $(BUILD)/pictures/base2-clock.nets
	test -s $(BUILD)/pictures/base2-clock.nets
	DEF=$< PNG=$(BUILD)/pictures/base2-clock.full.png RESOLUTION=0.2 PATTERN='*clkbuf_*' CELLS='' \
	  NETS="$$(cat $(BUILD)/pictures/base2-clock.nets)" MARGIN=2 PLATFORM_DIR=$(KIT_DIR) \
	  EXTRA_LEFS="$(SRAM_LEF_TOP) $(G1_SLICE_VIEWS)/prf_slice.lef" QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/pictures/base2-clock.log 2>&1 \
	  || { tail -20 $(BUILD)/pictures/base2-clock.log; exit 1; }
	grep '^picture' $(BUILD)/pictures/base2-clock.log
	convert $(BUILD)/pictures/base2-clock.full.png -resize 480x -colors 64 PNG8:runs/img/base2-clock.png

# The base beside release 2.1's grade top: sign-off figures, own checks and DEFs of both,
# once both are signed off and checked (make g1-own-checks for the grade's)
.PHONY: b2-comparison
b2-comparison:
	mkdir -p $(B2)
	python3 scripts/compare_grades.py \
	  --base-name 2.1 --base-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --base-top-report $(BUILD)/signoff/prf_top_1ghz/report.json --base-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --base-top-def $(G1_TOP_FINAL)/prf_top.def --base-checks $(G1)/checks \
	  --grade-name base2 --grade-slice-report $(BUILD)/signoff/prf_slice_1ghz/report.json \
	  --grade-top-report $(BUILD)/signoff/prf_top_1ghz_base2/report.json --grade-slice-def $(G1_SLICE_FINAL)/prf_slice.def \
	  --grade-top-def $(B2_TOP_FINAL)/prf_top.def --grade-checks $(B2_CHECKS) | tee $(B2)/comparison.txt
